source [file join [file dirname [info script]] load.tcl]
source $flow_dir/scan_procs.tcl

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output is driven through a buffer of its own. Whatever drove it
# before (the RTL ties it low) is taken off, with its tie cell once unused.
proc drive_port {name source_net index} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      set loads 0
      set ties {}
      foreach pin [$input getITerms] {
        if {[$pin isOutputSignal] && [string match TIE* [[[$pin getInst] getMaster] getName]]} {
          lappend ties [$pin getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $input
      }
    }
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $::scan_port_buffer] scan_out_buffer_$index]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  set box [[$::block findBTerm $name] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc connect_scan_input {inst net} {
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
}

# Clock port behind a flop, through clock gates and buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set gate [$driver getInst]
    set inputs {}
    foreach pin [$gate getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    set clock [$gate findITerm CLK]
    if {$clock ne "NULL"} {
      set net [$clock getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc nearest_order {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach inst $insts {
      lassign [center [$inst getBBox]] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    lappend order $inst
    lassign [center [$inst getBBox]] x y
    set insts [lreplace $insts $best $best]
  }
  return $order
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![[$inst getMaster] isBlock]} {
    lappend flops $inst
  }
}
if {[llength $flops] < $scan_chains} {
  error "scan: [llength $flops] scan flops for $scan_chains chains"
}

# CHAIN STARTS
# A slice's chains start at its scan inputs. The top's own segment follows
# the last slice of each chain.
set starts {}
set start_points {}
for {set i 0} {$i < $scan_chains} {incr i} {
  if {[info exists scan_start]} {
    lassign $scan_start start_inst start_pin
    set iterm [[$block findInst $start_inst] findITerm $start_pin\[$i\]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${start_inst}_${start_pin}_$i]
      $iterm connect $net
    }
    lappend starts $net
    lappend start_points [center [$iterm getBBox]]
  } else {
    lappend starts [port_net scan_in\[$i\]]
    lappend start_points [center [[$block findBTerm scan_in\[$i\]] getBBox]]
  }
}

# TAIL SEGMENT
# Flops of the tail clock form their own segment at the end of one chain,
# behind a lockup latch that holds the last core flop's bit for half a cycle.
set tail {}
if {[info exists scan_tail_clock]} {
  set core_flops {}
  foreach inst $flops {
    if {[clock_root $inst] eq $scan_tail_clock} {
      lappend tail $inst
    } else {
      lappend core_flops $inst
    }
  }
  set flops $core_flops
  puts "scan: [llength $tail] flops on $scan_tail_clock end chain $scan_tail_chain"
}

# CHAIN ORDER
# Chains fan out from the scan pins in equal wedges. Each chain runs out along
# one half of its wedge and comes back along the other, so it starts and ends
# near its pins.
set hub_x 0.0
set hub_y 0.0
for {set i 0} {$i < $scan_chains} {incr i} {
  lassign [lindex $start_points $i] x y
  lassign [center [[$block findBTerm scan_out\[$i\]] getBBox]] end_x end_y
  set hub_x [expr {$hub_x + $x + $end_x}]
  set hub_y [expr {$hub_y + $y + $end_y}]
}
set hub_x [expr {$hub_x / (2 * $scan_chains)}]
set hub_y [expr {$hub_y / (2 * $scan_chains)}]

set points {}
foreach inst $flops {
  lassign [center [$inst getBBox]] x y
  set angle [expr {atan2($y - $hub_y, $x - $hub_x)}]
  if {$angle < 0} {
    set angle [expr {$angle + 2 * acos(-1)}]
  }
  lappend points [list $inst $angle [expr {hypot($x - $hub_x, $y - $hub_y)}]]
}
set points [lsort -real -index 1 $points]

set total [llength $points]
set share [expr {double($total + [llength $tail]) / $scan_chains}]
set bounds {0}
for {set i 0} {$i < $scan_chains} {incr i} {
  set size [expr {int(round(($i + 1) * $share)) - int(round($i * $share))}]
  if {[info exists scan_tail_chain] && $i == $scan_tail_chain} {
    set size [expr {max(1, $size - [llength $tail])}]
  }
  lappend bounds [expr {[lindex $bounds end] + $size}]
}
lset bounds end $total
set chains {}
for {set i 0} {$i < $scan_chains} {incr i} {
  set first [lindex $bounds $i]
  set last  [expr {[lindex $bounds [expr {$i + 1}]] - 1}]
  set wedge [lrange $points $first $last]
  set half  [expr {[llength $wedge] / 2}]
  set out   [lsort -real -increasing -index 2 [lrange $wedge 0 [expr {$half - 1}]]]
  set back  [lsort -real -decreasing -index 2 [lrange $wedge $half end]]
  set order {}
  foreach point [concat $out $back] {
    lappend order [lindex $point 0]
  }

  lappend chains [end_off_first_stage $order]
}

# STITCHING
for {set i 0} {$i < $scan_chains} {incr i} {
  set previous [lindex $starts $i]
  set order [lindex $chains $i]
  foreach inst $order {
    connect_scan_input $inst $previous
    set previous [scan_output_net $inst]
  }
  if {[llength $tail] && $i == $scan_tail_chain} {
    set latch [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_latch]
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect [[[lindex $order end] findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    lassign [center [[lindex $order end] getBBox]] x y
    $latch setLocation [expr {int($x)}] [expr {int($y)}]
    $latch setPlacementStatus PLACED
    set tail [end_off_first_stage [nearest_order $tail $x $y]]
    foreach inst $tail {
      connect_scan_input $inst $previous
      set previous [scan_output_net $inst]
    }
    lset chains $i [concat $order [list $latch] $tail]
  }
  drive_port scan_out\[$i\] $previous $i
  puts "scan: chain $i has [llength [lindex $chains $i]] cells"
}

# CHAIN LIST
set chain_file [open $results_dir/scan_chains.txt w]
for {set i 0} {$i < $scan_chains} {incr i} {
  puts $chain_file "chain $i, [llength [lindex $chains $i]] cells"
  foreach inst [lindex $chains $i] {
    puts $chain_file "  [$inst getName]"
  }
}
close $chain_file

global_connect
save_stage 2_2_stitch
