source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
run_hook cts_begin

set_routing_layers -signal $signal_layers -clock $clock_layers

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

# MACRO PINS ON TRACKS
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

set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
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
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts "cts: [$inst getName] stepped to y [expr {$y / double([$block getDbUnitsPerMicron])}] um, onto the tracks of its pins"
  incr moved
}
if {$moved} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  lassign $macro_halo halo_x halo_y
  source $flow_dir/$grid_script
}

# MACRO CLOCK PINS
# Left on their nets, the memories would get a tree of their own and be
# clocked well ahead of the registers around them. Their clock pins come off
# before the tree and go onto its nearest register leaf after it.
set memory_clocks {}
set memories [get_cells -hierarchical -filter "ref_name =~ fake*"]
foreach pin [get_pins -of_objects $memories -filter "direction == input"] {
  if {[sta::is_clock $pin]} {
    set iterm [sta::sta_to_db_pin $pin]
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "cts: [llength $memory_clocks] memory clock pins taken off before the tree"

# TREE
set_wire_rc -clock -layer $clock_wire_layer
set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_options
clock_tree_synthesis {*}$cts_options

foreach entry $memory_clocks {
  lassign $entry iterm net
  lassign [pin_location $iterm] pin_x pin_y
  set best $net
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
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# REPAIR
# Port delays count from the mean register arrival once the tree stands, so
# the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
optimize_mirroring

run_hook cts_end
save_stage 4_cts

source $flow_dir/report_stage.tcl
report_stage cts

set check_placed 1
source $flow_dir/checks.tcl
