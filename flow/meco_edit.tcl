set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]

# SPARES TAKEN
# The new gates are spares in place: only connections change. The spares and
# their tie nets are held against repair, and let go for the edit alone.
proc hold_spare_cells {hold} {
  foreach inst [$::block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch $hold
    }
  }
  foreach net [$::block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch $hold
    }
  }
}
hold_spare_cells 0
source $::env(MECO_EDITS)
hold_spare_cells 1

# The wires of every changed net go, for the router to lay again.
set changed [open $::env(MECO_NETS)]
set unrouted 0
foreach name [split [string trim [read $changed]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr unrouted
  }
}
close $changed
puts "meco: wires of $unrouted changed nets taken out"

save_stage 7_1_meco_edit
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results_dir/7_1_meco_edit.v
