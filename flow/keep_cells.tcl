set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

proc is_fill {master} {
  foreach pattern $::filler_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# START CELLS AND FILL
# Fill is taken out and kept in a list, so that what the new cells don't need
# goes back with its own name and place. Every other start cell is fixed in
# place and kept from repair before anything is added.
set fill_list [open $results_dir/keep_start_fill.txt w]
set fill_count 0
set fixed_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_fill $master]} {
    puts $fill_list "[$inst getName] $master [$inst getLocation] [$inst getOrient]"
    odb::dbInst_destroy $inst
    incr fill_count
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr fixed_count
  }
}
close $fill_list
puts "keep: $fill_count fill cells taken out, $fixed_count start cells fixed"

set start_locations [dict create]
foreach inst [$block getInsts] {
  dict set start_locations [$inst getName] [$inst getLocation]
}

global_route -start_incremental

set db [ord::get_db]

# NETLIST OF THE NEW LOGIC
# One bank's new cells, synthesized from the ECO's own description. Each
# instance line gives the master, the name and the pins.
set channel [open $::env(KEEP_CELLS_NETLIST)]
set text [read $channel]
close $channel
set keep_instances {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  if {[$::db findMaster $master] eq "NULL"} {
    continue
  }
  lappend keep_instances [list $master $name [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins]]
}
puts "keep: [llength $keep_instances] cells a bank"

proc flop_pin_net {flop pin} {
  set inst [$::block findInst $flop]
  if {$inst eq "NULL"} {
    error "keep: no register $flop"
  }
  return [[$inst findITerm $pin] getNet]
}

# The copy of a register's output nearest to a place: the output net itself or
# any net that a chain of buffers drives from it.
proc nearest_copy {flop x y} {
  set best [flop_pin_net $flop QN]
  set best_distance 1e12
  set queue [list $best]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        lassign [$inst getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      } elseif {[string match {BUF*} $master] || [string match {HB*} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $best
}

proc place_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# NEW CELLS
# Cell names start with keep_bB_, and nets likewise. Each cell goes first to
# the mean place of the start cells that it connects to, and legalization then
# takes it to free sites nearby.
set touched_nets [dict create]
set keep_cells {}
set core "u_reg_core"
for {set bank 0} {$bank < 8} {incr bank} {
  set prefix "g_bank\[$bank\].u_bank"
  set credit_flops {}
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend credit_flops "$prefix.res_entry\[[expr {61 + $bit}]\]\$_DFF_P_"
  }

  # Centre of the bank's credit registers
  set sum_x 0
  set sum_y 0
  foreach flop $credit_flops {
    lassign [[$block findInst $flop] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / 20}]
  set centre_y [expr {$sum_y / 20}]

  # Port nets
  # The forward select reaches the new cells through a buffer of its own, so
  # that its flop, which starts the debit loop, sees one load more.
  set port_nets [dict create]
  set forward_flop [$block findInst "$prefix.dec_forward\[0\]\$_DFF_P_"]
  set forward_buffer [odb::dbInst_create $block [$::db findMaster BUFx4_ASAP7_75t_L] "keep_b${bank}_forward_buffer"]
  set forward_net [odb::dbNet_create $block "keep_b${bank}_forward_n"]
  [$forward_buffer findITerm A] connect [[$forward_flop findITerm QN] getNet]
  [$forward_buffer findITerm Y] connect $forward_net
  dict set touched_nets [[[$forward_flop findITerm QN] getNet] getName] 1
  dict set touched_nets [$forward_net getName] 1
  $forward_buffer setLocation {*}[$forward_flop getLocation]
  $forward_buffer setPlacementStatus PLACED
  lappend keep_cells $forward_buffer
  dict set port_nets forward_n $forward_net
  dict set port_nets reg_n [flop_pin_net "$prefix.dec_reg\$_DFF_P_" QN]
  dict set port_nets copy_n [flop_pin_net "$prefix.dec_copy\$_DFF_P_" QN]
  dict set port_nets refill_n [flop_pin_net "$prefix.dec_refill\$_DFF_P_" QN]
  dict set port_nets write_n [nearest_copy "$core.write_q\$_DFFE_PP_" $centre_x $centre_y]
  dict set port_nets keep_n [nearest_copy "$core.wdata_q\[15\]\$_DFFE_PP_" $centre_x $centre_y]
  for {set bit 0} {$bit < 16} {incr bit} {
    dict set port_nets "burst_n\[$bit\]" [nearest_copy "$core.wdata_q\[[expr {16 + $bit}]\]\$_DFFE_PP_" $centre_x $centre_y]
  }
  for {set bit 0} {$bit < 20} {incr bit} {
    set entry [expr {61 + $bit}]
    dict set port_nets "res_credit_n\[$bit\]" [flop_pin_net "$prefix.res_entry\[$entry\]\$_DFF_P_" QN]
    dict set port_nets "dec_credit_n\[$bit\]" [flop_pin_net "$prefix.dec_entry\[$entry\]\$_DFF_P_" QN]
    dict set port_nets "credit_d\[$bit\]" [flop_pin_net "$prefix.res_entry\[$entry\]\$_DFF_P_" D]
    dict set port_nets "credit_keep_d\[$bit\]" [odb::dbNet_create $block "keep_b${bank}_credit_d\[$bit\]"]
  }

  # Result registers take the new data
  for {set bit 0} {$bit < 20} {incr bit} {
    set flop [$block findInst [lindex $credit_flops $bit]]
    set d_pin [$flop findITerm D]
    dict set touched_nets [[$d_pin getNet] getName] 1
    $d_pin disconnect
    $d_pin connect [dict get $port_nets "credit_keep_d\[$bit\]"]
  }

  # Cells and internal nets
  set bank_cells {}
  foreach entry $keep_instances {
    lassign $entry master name pins
    set inst_name "keep_b${bank}_[string trim $name {\\_}]"
    set inst [odb::dbInst_create $block [$::db findMaster $master] $inst_name]
    set known_x {}
    set known_y {}
    foreach {match pin net_name} $pins {
      set net_name [string trim $net_name]
      if {[dict exists $port_nets $net_name]} {
        set net [dict get $port_nets $net_name]
        if {$net_name ni {write_n keep_n} && ![string match burst_n* $net_name]} {
          set place [place_of $net]
          if {$place ne {}} {
            lappend known_x [lindex $place 0]
            lappend known_y [lindex $place 1]
          }
        }
      } else {
        set internal "keep_b${bank}_[string trim $net_name {\\_}]"
        set net [$block findNet $internal]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $internal]
        }
      }
      [$inst findITerm $pin] connect $net
      dict set touched_nets [$net getName] 1
    }
    if {[llength $known_x]} {
      set x [expr {round([tcl::mathop::+ {*}$known_x] / double([llength $known_x]))}]
      set y [expr {round([tcl::mathop::+ {*}$known_y] / double([llength $known_y]))}]
    } else {
      set x $centre_x
      set y $centre_y
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend bank_cells $inst
    lappend keep_cells $inst
  }
}
global_connect
puts "keep: [llength $keep_cells] cells added in eight banks"

# LEGALIZATION
# Only the new cells can move.
detailed_placement -max_displacement {40 20}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "keep: $moved start cells moved in legalization"
}
foreach inst $keep_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# ROUTING OF THE TOUCHED NETS
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "keep: [dict size $touched_nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_keep.rpt
detailed_route -output_drc $reports_dir/keep_cells_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

set touched_list [open $results_dir/keep_touched_nets.txt w]
puts $touched_list [join [lsort [dict keys $touched_nets]] \n]
close $touched_list
save_stage 7_1_keep_cells
