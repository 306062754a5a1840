source [file join [file dirname [info script]] load.tcl]
run_hook floorplan_begin

set db   [ord::get_db]
set dbu  [$block getDbUnitsPerMicron]
set site [[$db findMaster $tap_cell] getSite]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil(double($value) / $step - 1e-9) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# BLOCKS BY QUERY
set slices {}
foreach name $slice_order {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    error "floorplan: no $slice_master instance $name"
  }
  lappend slices $inst
}
set banks {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeregfile* [$master getName]]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "floorplan: expected 8 fakeregfile instances, found [llength $banks]"
}
set slice_w [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_h [um [[[lindex $slices 0] getMaster] getHeight]]
set bank_w  [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_h  [um [[[lindex $banks 0] getMaster] getHeight]]
lassign $macro_halo halo_x halo_y

# CELL AREA
# The top's own cells with scan flops and hold buffers on the bank inputs.
set cell_area 0.0
set scan_growth 0.0
set hold_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[string match fakeregfile* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"
            && ![string match *clk* [$mterm getName]] && ![string match wmask* [$mterm getName]]} {
          incr hold_inputs
        }
      }
    }
    continue
  }
  set area [master_area $master]
  set cell_area [expr {$cell_area + $area}]
  foreach {plain scan} $scan_flop_map {
    if {[string match ${plain}_* [$master getName]]} {
      set suffix [string range [$master getName] [string length $plain] end]
      set scan_growth [expr {$scan_growth + [master_area [$db findMaster ${scan}$suffix]] - $area}]
    }
  }
}
set hold_area [expr {$hold_inputs * $hold_buffers_per_macro_input * [master_area [$db findMaster $hold_buffer_cell]]}]
set sized_area [expr {$cell_area + $scan_growth + $hold_area}]

# DIE
# The height is two slices, the channel and the margins. The width is set by
# the die aspect, or by the spine that the top's cells need if that is wider.
lassign $core_margin margin_b margin_t margin_l margin_r
lassign $slice_grid step_x step_y
set slice_x [snap_up [expr {$margin_l + $port_strip + $halo_x}] $step_x]
set die_h [expr {$margin_b + $margin_t + 2 * $slice_h + $slice_channel}]
set core_h [expr {$die_h - $margin_b - $margin_t}]
set bank_blocked [expr {8 * ($bank_w + $halo_x) * ($bank_h + 2 * $halo_y)}]
set spine_need [expr {($sized_area / $top_utilization + $bank_blocked) / $core_h - 2 * $halo_x}]
set die_w [expr {max($die_aspect * $die_h, 2 * ($slice_x + $slice_w + $halo_x) + $spine_need)}]
set die_w [snap_up $die_w [expr {2 * $step_x}]]
if {[info exists die_width]} {
  puts [format "floorplan: die width held at %.3f um, %.3f um asked" $die_width $die_w]
  set die_w $die_width
}
set core_lx $margin_l
set core_ly $margin_b
set core_ux [expr {$die_w - $margin_r}]
set core_uy [expr {$die_h - $margin_t}]

set east_x  [expr {$die_w - $slice_x - $slice_w}]
set spine_lx [expr {$slice_x + $slice_w + $halo_x}]
set spine_ux [expr {$east_x - $halo_x}]
set free_area [expr {($core_ux - $core_lx) * $core_h - 4 * ($slice_w + 2 * $halo_x) * ($slice_h + $halo_y) - $bank_blocked}]

puts [format "floorplan: top cells %.1f um2, scan growth %.1f, hold allowance %.1f (%d bank inputs), sized %.1f" \
  $cell_area $scan_growth $hold_area $hold_inputs $sized_area]
puts [format "floorplan: slice %.3f x %.3f um, die %.3f x %.3f um (%.2f:1), spine %.3f um (%.3f needed), utilization %.1f%%" \
  $slice_w $slice_h $die_w $die_h [expr {$die_w / $die_h}] [expr {$spine_ux - $spine_lx}] $spine_need \
  [expr {100.0 * $sized_area / $free_area}]]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# SLICES
# Slices 0 and 1 stand in the west column, 2 and 3 in the east column
# mirrored about the y axis, so that every slice's copy and config pins face
# the spine. North slices are flush with the core's north edge, south ones
# with its south edge.
set north_y [expr {$core_uy - $slice_h}]
set placements [list \
  [list $slice_x $north_y R0] \
  [list $slice_x $core_ly R0] \
  [list $east_x $north_y MY] \
  [list $east_x $core_ly MY]]
foreach inst $slices placement $placements {
  lassign $placement x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# BANKS
# Two columns back to back on the spine's centre line, pins facing outward
# to the debit engines.
set centre_x [snap [expr {$die_w / 2.0}] [um [$site getWidth]]]
lassign $bank_span span_low span_high
set row_h [um [$site getHeight]]
set bank_low  [expr {$core_ly + $span_low * $core_h}]
set bank_step [expr {(($span_high - $span_low) * $core_h - $bank_h) / 3.0}]
for {set i 0} {$i < 8} {incr i} {
  set row [expr {3 - $i % 4}]
  set y [expr {$core_ly + [snap [expr {$bank_low - $core_ly + $row * $bank_step}] $row_h]}]
  if {$i < 4} {
    place_macro -macro_name [[lindex $banks $i] getName] -location [list [expr {$centre_x - $bank_w}] $y] -orientation R0 -exact
  } else {
    place_macro -macro_name [[lindex $banks $i] getName] -location [list $centre_x $y] -orientation MY -exact
  }
  [lindex $banks $i] setPlacementStatus FIRM
}

# CHANNELS AND STRIPS
# The channels between the north and south slices carry wires only, so their
# rows are removed. The strips keep their rows for the port buffers, but a
# blockage holds other cells out of them until global placement is done;
# without both, logic that drives nothing drifts there and stretches its nets.
set channel_low  [expr {$core_ly + $slice_h}]
set channel_high $north_y
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {[$box yMin] / double($dbu)}]
  if {$y < $channel_low - 1e-6 || $y >= $channel_high - 1e-6} {
    continue
  }
  set row_site [$row getSite]
  set orient [$row getOrient]
  set site_w [$row_site getWidth]
  set name [$row getName]
  odb::dbRow_destroy $row
  set x_low  [expr {round($spine_lx * $dbu)}]
  set x_high [expr {round($spine_ux * $dbu)}]
  set x_low  [expr {[$box xMin] + (($x_low - [$box xMin] + $site_w - 1) / $site_w) * $site_w}]
  odb::dbRow_create $block $name $row_site $x_low [$box yMin] $orient HORIZONTAL \
    [expr {($x_high - $x_low) / $site_w}] $site_w
}
foreach span [list [list $core_lx [expr {$slice_x - $halo_x}]] [list [expr {$east_x + $slice_w + $halo_x}] $core_ux]] {
  lassign $span low high
  odb::dbBlockage_create $block [expr {round($low * $dbu)}] [expr {round($core_ly * $dbu)}] \
    [expr {round($high * $dbu)}] [expr {round($core_uy * $dbu)}]
}

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source $flow_dir/grid_top.tcl

# PINS
set_routing_layers -signal $signal_layers -clock $clock_layers

lassign $pin_layers hor_layer ver_layer

# A drop-in grade takes every signal pin of the layout it replaces, with its
# layer, shape and place, since the pins that the placer picks follow the netlist.
proc copy_pins {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]} {
    error "floorplan: no units or pins in $def_file"
  }
  set copied 0
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer x1 y1 x2 y2]
        || ![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      error "floorplan: unparsed pin $name in $def_file"
    }
    if {$orient ni {N FN S FS}} {
      lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2
    }
    set name [string map {\\ {}} $name]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    incr copied
  }
  set signal_ports [expr {[llength [get_ports *]] - [llength [get_ports {VDD VSS}]]}]
  if {$copied != $signal_ports} {
    error "floorplan: $copied pins copied from $def_file for $signal_ports signal ports"
  }
  puts "floorplan: $copied pins copied from $def_file"
}

# A layout that keeps an earlier interface in a new outline takes that
# layout's pins at its own edge lengths (flow/pin_order.tcl).
if {[info exists ::env(DROPIN_DEF)] && $::env(DROPIN_DEF) ne ""} {
  copy_pins $::env(DROPIN_DEF)
  set pin_groups {}
} elseif {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  source $flow_dir/pin_order.tcl
  place_earlier_pins $::env(PIN_ORDER_DEF)
  set pin_groups {}
} else {
  place_pin -pin_name $clock_port -layer $ver_layer -location [list $centre_x $die_h] -force_to_die_boundary
}
foreach group $pin_groups {
  lassign $group edge low high patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    error "floorplan: pin group $patterns matches no port"
  }
  if {$edge eq "north" || $edge eq "south"} {
    set begin [expr {$spine_lx + $low * ($spine_ux - $spine_lx)}]
    set end   [expr {$spine_lx + $high * ($spine_ux - $spine_lx)}]
  } else {
    set begin [expr {$low * $die_h}]
    set end   [expr {$high * $die_h}]
  }
  set side [dict get {west left east right north top south bottom} $edge]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $side $begin $end]
}
if {[llength $pin_groups]} {
  place_pins -hor_layers $hor_layer -ver_layers $ver_layer \
    -exclude top:0-$spine_lx -exclude top:$spine_ux-$die_w \
    -exclude bottom:0-$spine_lx -exclude bottom:$spine_ux-$die_w
}

run_hook floorplan_end
save_stage 1_1_floorplan

set check_placed 0
source $flow_dir/checks.tcl
