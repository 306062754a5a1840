set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/settings/msa_top_eco.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook global_route_begin

# START CELLS
# The first stage left every start cell fixed. They are also kept from
# sizing and removal, so that repair can only add buffers.
set db [ord::get_db]
set start_cells {}
set start_locations [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend start_cells [$inst getName]
  }
  dict set start_locations [$inst getName] [$inst getLocation]
}
set_dont_touch [get_cells $start_cells]
puts "keep: [llength $start_cells] start cells kept"

# PARASITICS AT THE CROSSTALK BOUNDS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/7_1_keep_cells.spef
read_spef -corner slow -coupling_reduction_factor $eco_setup_coupling $results_dir/7_1_keep_cells.spef
read_spef -corner fast -coupling_reduction_factor $eco_hold_coupling $results_dir/7_1_keep_cells.spef

proc bound_slack {} {
  return [format "setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
}
puts "keep: before repair at the bounds, [bound_slack]"
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/keep_setup_before.rpt
report_checks -path_delay min -group_path_count 5 -format end > $reports_dir/keep_hold_before.rpt

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [[$iterm getMTerm] getName]]
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

set before [signal_nets]

# REPAIR
# Limits first, for the long nets of the captured command, then the ends that
# miss at either bound.
global_route -start_incremental
repair_design
set repair_options {}
run_hook repair_options
repair_timing -setup -hold -setup_margin $keep_setup_margin -hold_margin $keep_hold_margin {*}$repair_options
detailed_placement -max_displacement {40 20}

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_locations $name] && [dict get $start_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved} {
  error "keep: $moved cells moved in legalization"
}

set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "keep: $touched nets to route again"
global_route -end_incremental -congestion_report_file $reports_dir/congestion_keep_repair.rpt
detailed_route -output_drc $reports_dir/keep_repair_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
check_antennas -report_file $reports_dir/keep_antenna.rpt

# FILL
# Start fill goes back with its own name wherever no new cell stands. The
# gaps that new cells leave get fill of their own.
set new_spans [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

set fill_file [open $results_dir/keep_start_fill.txt]
set removed_file [open $results_dir/keep_removed_fill.txt w]
set restored 0
set removed 0
while {[gets $fill_file line] >= 0} {
  lassign $line name master x y orient
  set cell [$::db findMaster $master]
  set right [expr {$x + [$cell getWidth]}]
  set covered 0
  if {[dict exists $new_spans $y]} {
    foreach span [dict get $new_spans $y] {
      if {[lindex $span 0] < $right && [lindex $span 1] > $x} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    puts $removed_file $name
    incr removed
    continue
  }
  set inst [odb::dbInst_create $block $cell $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setSourceType DIST
  incr restored
}
close $fill_file
close $removed_file
filler_placement -prefix KEEP_FILL_ $filler_cells
global_connect
puts "keep: $restored start fill cells back in place, $removed taken out for new cells"

# Start cells are free again for later tools, but for the taps, which were
# fixed from the start.
foreach name $start_cells {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $tap_cell} {
    $inst setPlacementStatus PLACED
  }
}

# TIMING AT THE BOUNDS AFTER ROUTING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/7_2_keep_repair.spef
read_spef -corner slow -coupling_reduction_factor $eco_setup_coupling $results_dir/7_2_keep_repair.spef
read_spef -corner fast -coupling_reduction_factor $eco_hold_coupling $results_dir/7_2_keep_repair.spef
puts "keep: after routing at the bounds, [bound_slack]"

save_stage 7_2_keep_repair
