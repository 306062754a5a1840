source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_procs.tcl
run_hook cts_begin

set_routing_layers -signal $signal_layers -clock $clock_layers
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc clock_buffer {name master x y input} {
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $buffer setPlacementStatus PLACED
  lappend ::clock_structure $buffer
  return $output
}

# MACROS
set moved [step_macros_onto_tracks]
incr moved [step_macros_under_straps]
if {$moved} {
  lay_grid_again
}
set memory_clocks [detach_memory_clocks]

# THE TOP'S OWN TREE
# The slice clock pins come off the clock port, and the tree builder then
# makes the top's tree from the port as it stands, gated branches balanced
# against the free ones. The trunk and the H to the slices are laid beside it.
set root_net [[$block findBTerm $clock_port] getNet]
set port_box [[$block findBTerm $clock_port] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set slice_pins {}
foreach iterm [$root_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
  }
}
if {[llength $slice_pins] != [llength $slice_order]} {
  error "cts: [llength $slice_pins] slice clock pins on $clock_port, expected [llength $slice_order]"
}
foreach iterm $slice_pins {
  $iterm disconnect
}

set_wire_rc -clock -layer $clock_wire_layer
set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_options
release_spare_flops
clock_tree_synthesis {*}$cts_options
hang_memory_clocks $memory_clocks
set tap_inputs [$root_net getITerms]

# TRUNK
# The trunk runs from the north pin straight down the spine to the point
# halfway between the four slice clock pins.
set centre_x 0.0
set centre_y 0.0
foreach iterm $slice_pins {
  lassign [pin_location $iterm] x y
  set centre_x [expr {$centre_x + $x / double($dbu) / [llength $slice_pins]}]
  set centre_y [expr {$centre_y + $y / double($dbu) / [llength $slice_pins]}]
}
set clock_structure {}
set net $root_net
set trunk_nets [list $root_net]
set index 0
for {set y [expr {$port_y - $trunk_step}]} {$y > $centre_y + $trunk_step / 2} {set y [expr {$y - $trunk_step}]} {
  set net [clock_buffer clock_trunk_$index $trunk_buffer $centre_x $y $net]
  lappend trunk_nets $net
  incr index
}
set centre_net [clock_buffer clock_centre $trunk_buffer $centre_x $centre_y $net]
lappend trunk_nets $centre_net

# H TO THE SLICES
# One arm buffer on each side of the spine drives a leaf buffer beside each
# slice clock pin, so the four pins see equal wire and equal stages.
foreach side {west east} {
  set pins {}
  foreach iterm $slice_pins {
    lassign [pin_location $iterm] x y
    if {($side eq "west") == ($x < $centre_x * $dbu)} {
      lappend pins $iterm
    }
  }
  lassign [pin_location [lindex $pins 0]] x y
  set arm_x [expr {$x / double($dbu) + ($side eq "west" ? $h_arm_inset : -$h_arm_inset)}]
  set arm_net [clock_buffer clock_h_$side $trunk_buffer $arm_x $centre_y $centre_net]
  foreach iterm $pins {
    lassign [pin_location $iterm] x y
    set slice [[$iterm getInst] getName]
    set leaf_net [clock_buffer clock_h_$slice $trunk_buffer $arm_x [expr {$y / double($dbu)}] $arm_net]
    $iterm connect $leaf_net
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAP AND DELAY LINE
# The slices' registers sit behind the H and the slice's own tree, whose
# delay its timing view gives (midway between its shortest and longest
# path). The top's tree is fed from the trunk net that brings its mean
# register arrival nearest the slices', and a delay line on the early side
# closes the rest.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc view_insertion {} {
  foreach lib $::env(SLOW_LIB_FILES) {
    if {[file rootname [file tail $lib]] ne "${::slice_master}_SS"} {
      continue
    }
    set file [open $lib]
    set text [read $file]
    close $file
    set values {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\([^)]*\) \{\s*values\("([-0-9.]+)}]
      if {![regexp $pattern $text -> value]} {
        error "cts: no $type in $lib"
      }
      lappend values $value
    }
    return [expr {([lindex $values 0] + [lindex $values 1]) / 2}]
  }
  error "cts: no slow timing view of $::slice_master"
}

proc slice_register_arrival {insertion} {
  set arrival 0.0
  foreach iterm $::slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {$arrival + ([mid_arrival $pin] + $insertion) / [llength $::slice_pins]}]
  }
  return $arrival
}

set insertion [view_insertion]

proc feed {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  estimate_parasitics -placement
}

proc hierarchy_gap {} {
  set ::top_arrival [mean_clock_arrival $::clock_port slow]
  set ::slice_arrival [slice_register_arrival $::insertion]
  return [expr {$::slice_arrival - $::top_arrival}]
}

set best ""
foreach net [lreverse $trunk_nets] {
  feed $tap_inputs $net
  set gap [hierarchy_gap]
  puts [format "cts: tap on %s, the top's registers at %.1f ps, the slices' at %.1f ps" [$net getName] $top_arrival $slice_arrival]
  if {$best eq "" || abs($gap) < abs($best_gap)} {
    set best $net
    set best_gap $gap
  }
}
feed $tap_inputs $best
set gap [hierarchy_gap]

# The H takes its delay line as a whole, so that the four slices stay even.
set h_inputs {}
foreach buffer $clock_structure {
  if {[string match clock_h_west [$buffer getName]] || [string match clock_h_east [$buffer getName]]} {
    lappend h_inputs [$buffer findITerm A]
  }
}
# Buffers go on the early side only, and the last one comes out again if it
# overshoots by more than it closed.
set top_early [expr {$gap > 0}]
set inputs [expr {$top_early ? $tap_inputs : $h_inputs}]
set line_master [expr {$top_early ? $clock_delay_buffer : $trunk_buffer}]
set line_index 0
while {abs($gap) > $hierarchy_skew_aim && ($gap > 0) == $top_early && $line_index < 40} {
  set line_input [[lindex $inputs 0] getNet]
  lassign [pin_location [lindex $inputs 0]] x y
  set net [clock_buffer clock_delay_$line_index $line_master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $line_input]
  feed $inputs $net
  set last_gap $gap
  set gap [hierarchy_gap]
  if {abs($gap) > abs($last_gap)} {
    feed $inputs $line_input
    set buffer [lindex $clock_structure end]
    set clock_structure [lrange $clock_structure 0 end-1]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set gap [hierarchy_gap]
    break
  }
  incr line_index
}
puts [format "cts: %d buffers in the delay line, the top's registers at %.1f ps, the slices' at %.1f ps" \
  $line_index $top_arrival $slice_arrival]

# Repair must keep the trunk, the H and the delay line as they are.
foreach buffer $clock_structure {
  set_dont_touch [get_cells [$buffer getName]]
}
global_connect

# SCAN ORDER
if {[info exists scan_order_by_tree] && $scan_order_by_tree} {
  source $flow_dir/scan_procs.tcl
  source $flow_dir/scan_order.tcl
  order_scan_chains
  estimate_parasitics -placement
}

# REPAIR
hold_spares
repair_with_scan_enable
set repair_options {}
run_hook repair_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options

# PORT BUFFERS
# Repair can take a port's buffer out and hang logic on the port net itself
# (the reset synchronizer on core_rst_n). Such a port gets its buffer back,
# and every port buffer is kept from later repair.
proc is_buffer {inst} {
  return [get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]
}

set port_master [$db findMaster $port_buffer_cell]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
release_spare_flops
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
      || [$bterm getName] in $clock_ports} {
    continue
  }
  set bare {}
  foreach iterm [$net getITerms] {
    if {[is_buffer [$iterm getInst]]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    } else {
      lappend bare $iterm
    }
  }
  if {![llength $bare]} {
    continue
  }
  set buffer [odb::dbInst_create $block $port_master port_buffer_[$bterm getName]]
  set output [odb::dbNet_create $block [$bterm getName]_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $bare {
    $iterm disconnect
    $iterm connect $output
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - [$port_master getHeight])}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells [$buffer getName]]
  puts "cts: [$bterm getName] buffered again, for [llength $bare] loads"
}
hold_spares
global_connect
detailed_placement
optimize_mirroring

run_hook cts_end
save_stage 4_cts

source $flow_dir/report_stage.tcl
report_stage cts
foreach iterm $slice_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "cts: %s at %.1f ps" [get_full_name $pin] [mid_arrival $pin]]
}

set check_placed 1
source $flow_dir/checks.tcl
