# CLOCK TREE PROCEDURES
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# One signal input and one output: a buffer or inverter of the tree.
proc tree_cell {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Nets of the tree below a net that drive registers.
proc leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_cell $inst]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend pending [$pin getNet]
          }
        }
      } else {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# The router reaches a block's pins only on the tracks of their layer, and the
# floorplan leaves some macros' pins half a pitch off them. Such a macro is
# stepped onto the tracks, upward where that keeps it in the core, and the
# supply grid is laid again around it.
proc track_step {inst} {
  set steps {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set mpins [[$iterm getMTerm] getMPins]
    if {![llength $mpins]} {
      continue
    }
    set layer [[lindex [[lindex $mpins 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne "HORIZONTAL"} {
      continue
    }
    lassign [[$::block findTrackGrid $layer] getGridPatternY 0] origin count step
    set box [$iterm getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend steps [list [expr {($center - $origin) % $step}] $step]
  }
  return [lsort -unique $steps]
}

proc step_macros_onto_tracks {} {
  set core [$::block getCoreArea]
  set moved 0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set steps [track_step $inst]
    if {[llength $steps] != 1} {
      continue
    }
    lassign [lindex $steps 0] offset step
    if {$offset == 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    if {[$box yMax] + $step - $offset <= [$core yMax]} {
      set y [expr {$y + $step - $offset}]
    } else {
      set y [expr {$y - $offset}]
    }
    move_macro $inst $x $y
    puts "cts: [$inst getName] stepped to y [expr {$y / double([$::block getDbUnitsPerMicron])}] um, onto the tracks of its pins"
    incr moved
  }
  return $moved
}

proc move_macro {inst x y} {
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Upright straps of a supply net on a layer that lie whole within a span of x.
proc straps_within {net layer low high} {
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      if {[$box getDY] > [$box getDX] && [$box xMin] >= $low && [$box xMax] <= $high} {
        incr count
      }
    }
  }
  return $count
}

# Fewest straps over any of a macro's supply bars, were it moved by shift. A
# strap counts only two tracks in from a bar's end, since the via on a strap
# nearer the end reaches past it toward the macro's signal pins.
proc least_straps {supplies shift} {
  set least Inf
  foreach iterm $supplies {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set bar_layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set layer [[$bar_layer getUpperLayer] getUpperLayer]
    set margin [expr {2 * [$bar_layer getPitch]}]
    set box [$iterm getBBox]
    set count [straps_within [$iterm getNet] $layer [expr {[$box xMin] + $shift + $margin}] [expr {[$box xMax] + $shift - $margin}]]
    set least [expr {min($least, $count)}]
  }
  return $least
}

# Current enters a macro's horizontal supply bars only where straps of the
# layer above cross them whole, and the floorplan leaves the register files
# with one VDD strap, the next ending 4 nm past their bars. Such a macro is
# stepped by whole sites, within its halo, to the nearest place where every
# supply net has more straps, if it overlaps no other macro there. The step
# stays a site short of the whole halo, because the rows end 10 nm from its
# edge: a step of 1.08 um left the rails 10 nm from the macro's obstruction.
proc step_macros_under_straps {} {
  set site_width [[[lindex [$::block getRows] 0] getSite] getWidth]
  set reach [expr {int([lindex $::macro_halo 0] * [$::block getDbUnitsPerMicron] / $site_width) - 1}]
  set core [$::block getCoreArea]
  set macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set moved 0
  set ::macro_step_x 0.0
  foreach inst $macros {
    set supplies {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] ne "NULL"
          && [llength [[$iterm getMTerm] getMPins]]} {
        lappend supplies $iterm
      }
    }
    if {![llength $supplies]} {
      continue
    }
    set box [$inst getBBox]
    set best 0
    set best_count [least_straps $supplies 0]
    for {set step 1} {$step <= $reach} {incr step} {
      foreach shift [list [expr {$step * $site_width}] [expr {-$step * $site_width}]] {
        if {[$box xMin] + $shift < [$core xMin] || [$box xMax] + $shift > [$core xMax]} {
          continue
        }
        set clear 1
        foreach other $macros {
          set other_box [$other getBBox]
          if {$other ne $inst && [$box xMin] + $shift < [$other_box xMax] && [$other_box xMin] < [$box xMax] + $shift
              && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            set clear 0
          }
        }
        if {$clear && [least_straps $supplies $shift] > $best_count} {
          set best $shift
          set best_count [least_straps $supplies $shift]
        }
      }
      if {$best != 0} {
        break
      }
    }
    if {$best != 0} {
      lassign [$inst getLocation] x y
      move_macro $inst [expr {$x + $best}] $y
      set ::macro_step_x [expr {max($::macro_step_x, abs($best) / double([$::block getDbUnitsPerMicron]))}]
      puts [format "cts: %s stepped by %.3f um in x, under %d straps of each supply" [$inst getName] \
        [expr {$best / double([$::block getDbUnitsPerMicron])}] $best_count]
      incr moved
    }
  }
  return $moved
}

# The supply grid is laid again around macros that were moved. A step in x
# brings a macro that much nearer its rows, so the grid's halo shrinks by it.
proc lay_grid_again {} {
  foreach name {VDD VSS} {
    set net [$::block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  uplevel #0 {
    lassign $macro_halo halo_x halo_y
    if {[info exists macro_step_x]} {
      set halo_x [expr {$halo_x - $macro_step_x}]
    }
    source $flow_dir/$grid_script
  }
}

# Left on their nets, the memories would get a tree of their own and be
# clocked well ahead of the registers around them. Their clock pins come off
# before the tree and go onto its nearest register leaf after it.
proc detach_memory_clocks {} {
  set detached {}
  set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
  foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [sta::sta_to_db_pin $pin]
      lappend detached [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
  puts "cts: [llength $detached] memory clock pins taken off before the tree"
  return $detached
}

# A memory clock pin loads as much as a dozen registers, so each memory gets
# a buffer of its own beside the nearest register leaf, driven from that
# leaf's own input. It then sits one level down the tree like the registers.
proc hang_memory_clocks {detached} {
  set dbu [$::block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::memory_clock_buffer]
  set by_memory {}
  foreach entry $detached {
    lassign $entry iterm net
    dict lappend by_memory [[$iterm getInst] getName] $entry
  }
  set index 0
  dict for {name entries} $by_memory {
    lassign [lindex $entries 0] iterm net
    lassign [pin_location $iterm] pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [leaf_nets $net] {
      set driver [$leaf getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [pin_location $driver] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "cts: no register leaf below [$net getName] for $name"
    }
    set leaf_driver [[$best getFirstOutput] getInst]
    set parent ""
    foreach pin [$leaf_driver getITerms] {
      if {[$pin isInputSignal]} {
        set parent [$pin getNet]
      }
    }
    set anchor [$leaf_driver findITerm A]
    # Where the tree builder put no buffer below a clock gate, the registers
    # hang on the gate's output, and so does the memory's buffer.
    if {[$best getName] eq [$net getName]} {
      set parent $net
      set anchor [$best getFirstOutput]
    }
    set buffer [odb::dbInst_create $::block $master clkbuf_memory_$index]
    set output [odb::dbNet_create $::block clknet_memory_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $output
    lassign [pin_location $anchor] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
    $buffer setPlacementStatus PLACED
    foreach entry $entries {
      [lindex $entry 0] connect $output
    }
    puts [format "cts: %s on clkbuf_memory_%d, beside %s from %s" $name $index \
      [$leaf_driver getName] [$parent getName]]
    incr index
  }
  global_connect
}

# The scan enable is held at 0 by the constraints, and repair passes over a
# constant net. Its case is lifted while the design is repaired, so that it
# gets a buffer tree, and the constraints are read again after.
proc repair_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::repair_slew_margin -cap_margin $::repair_cap_margin
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# SPARE CELLS
# Spares keep their cell and place from insertion on. A spare flop that is
# held stops the tree builder, so the flops are let go for the tree alone.
proc release_spare_flops {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      $inst setDoNotTouch 0
    }
  }
}

proc hold_spares {} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
