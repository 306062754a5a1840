# SCAN ORDER BY CLOCK TREE
# The chains were stitched by place before the tree, so neighbours in a chain
# often hang on different branches. A hold check between two branches loses
# the derates of their own parts of the tree, 40 to 70 ps at the slow corner
# behind a clock gate, and each such wire got a hold buffer. With the tree
# built, each chain keeps its flops but visits them depth first down the
# tree, nearest branch first, so that neighbours share all of the tree but
# their last buffers wherever the chain's flops allow.

# Nets from the clock root down to a flop's clock pin
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $path] < 40} {
    set path [linsert $path 0 $net]
    if {[llength [$net getBTerms]]} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set clock [$gate findITerm CLK]
    if {$clock eq "NULL"} {
      set clock [$gate findITerm A]
    }
    if {$clock eq "NULL"} {
      break
    }
    set net [$clock getNet]
  }
  return $path
}

proc nearest_distance {flops x y} {
  set least Inf
  foreach flop $flops {
    lassign $flop inst ix iy
    set least [expr {min($least, abs($ix - $x) + abs($iy - $y))}]
  }
  return $least
}

# Flops below one net of the tree, in visiting order. Each flop is
# {inst x y path}, and depth is the position of this net in the paths.
proc tree_order {flops depth x y} {
  set here {}
  set branches {}
  foreach flop $flops {
    set path [lindex $flop 3]
    if {[llength $path] <= $depth + 1} {
      lappend here [list $flop]
    } else {
      dict lappend branches [lindex $path [expr {$depth + 1}]] $flop
    }
  }
  set groups [concat $here [dict values $branches]]

  set order {}
  while {[llength $groups]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach group $groups {
      set distance [nearest_distance $group $x $y]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set group [lindex $groups $best]
    set groups [lreplace $groups $best $best]
    if {[llength $group] == 1 && [llength [lindex $group 0 3]] <= $depth + 1} {
      lassign [lindex $group 0] inst x y
      lappend order $inst
    } else {
      set below [tree_order $group [expr {$depth + 1}] $x $y]
      set order [concat $order $below]
      lassign [center [[lindex $below end] getBBox]] x y
    }
  }
  return $order
}

# Flops of one segment, in the new order, from a start point in dbu
proc scan_segment_order {insts x y} {
  set flops {}
  foreach inst $insts {
    lassign [center [$inst getBBox]] ix iy
    lappend flops [list $inst $ix $iy [clock_path $inst]]
  }
  return [tree_order $flops -1 $x $y]
}

# A buffer that repair put on a scan wire drives nothing once the wire moves.
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$::block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || ![tree_cell $inst]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [$iterm getNet]
        }
      }
      if {$output eq "NULL"} {
        continue
      }
      if {$output ne "" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set again 1
      }
    }
  }
  return $removed
}

# Leaf changes along a chain, and how many of them share no more than the
# clock root's first levels
proc leaf_changes {order} {
  set changes 0
  set far 0
  set previous ""
  foreach inst $order {
    if {[$inst findITerm SI] eq "NULL"} {
      set previous ""
      continue
    }
    set path [clock_path $inst]
    if {$previous ne "" && [lindex $path end] ne [lindex $previous end]} {
      incr changes
      set common 0
      while {$common < [llength $path] && [lindex $path $common] eq [lindex $previous $common]} {
        incr common
      }
      if {$common < [llength $path] - 4} {
        incr far
      }
    }
    set previous $path
  }
  return [list $changes $far]
}

proc order_scan_chains {} {
  set dbu [$::block getDbUnitsPerMicron]
  set channel [open $::results_dir/scan_chains.txt]
  set chains {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> index]} {
      lappend chains {}
    } elseif {[string trim $line] ne ""} {
      set inst [$::block findInst [string trim $line]]
      if {$inst eq "NULL"} {
        error "scan order: no cell [string trim $line]"
      }
      lset chains end [concat [lindex $chains end] [list $inst]]
    }
  }
  close $channel
  if {[llength $chains] != $::scan_chains} {
    error "scan order: [llength $chains] chains in the stitch list, expected $::scan_chains"
  }

  set new_chains {}
  for {set i 0} {$i < $::scan_chains} {incr i} {
    set chain [lindex $chains $i]
    lassign [leaf_changes $chain] changes_before late_before

    # Segments
    set latch ""
    set core $chain
    set tail {}
    set index -1
    if {[info exists ::scan_lockup_cell]} {
      set index [lsearch -exact [lmap inst $chain {[$inst getMaster] getName}] $::scan_lockup_cell]
    }
    if {$index >= 0} {
      set latch [lindex $chain $index]
      set core [lrange $chain 0 [expr {$index - 1}]]
      set tail [lrange $chain [expr {$index + 1}] end]
    }
    set first [lindex $core 0]
    set start_net [[$first findITerm SI] getNet]
    lassign [pin_location [$first findITerm SI]] x y
    set end_pin [expr {$latch ne "" ? [$latch findITerm D] : ""}]
    if {$end_pin eq ""} {
      set end_pin [[$::block findInst scan_out_buffer_$i] findITerm A]
    }

    # Core segment
    set order [end_off_first_stage [scan_segment_order $core $x $y]]
    foreach inst $core {
      [$inst findITerm SI] disconnect
    }
    $end_pin disconnect
    set previous $start_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    $end_pin connect $previous

    # Tail behind the lockup latch
    if {$latch ne ""} {
      set last [lindex $order end]
      [$latch findITerm CLK] disconnect
      [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
      $latch setLocation {*}[$last getLocation]
      set tail_start [[$latch findITerm Q] getNet]
      set tail_end [[$::block findInst scan_out_buffer_$i] findITerm A]
      lassign [center [$last getBBox]] x y
      set tail_order [end_off_first_stage [scan_segment_order $tail $x $y]]
      foreach inst $tail {
        [$inst findITerm SI] disconnect
      }
      $tail_end disconnect
      set previous $tail_start
      foreach inst $tail_order {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
      }
      $tail_end connect $previous
      set order [concat $order [list $latch] $tail_order]
    }

    lassign [leaf_changes $order] changes late
    puts [format "scan order: chain %d, %d cells, leaf changes %d to %d, of which over four levels from the leaf %d to %d" \
      $i [llength $order] $changes_before $changes $late_before $late]
    lappend new_chains $order
  }

  puts "scan order: [remove_idle_buffers] buffers left idle on old scan wires removed"

  set channel [open $::results_dir/scan_chains.txt w]
  for {set i 0} {$i < $::scan_chains} {incr i} {
    puts $channel "chain $i, [llength [lindex $new_chains $i]] cells"
    foreach inst [lindex $new_chains $i] {
      puts $channel "  [$inst getName]"
    }
  }
  close $channel
}
