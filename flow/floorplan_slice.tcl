source [file join [file dirname [info script]] load.tcl]
run_hook floorplan_begin

set dbu  [$block getDbUnitsPerMicron]
set site [[[ord::get_db] findMaster $tap_cell] getSite]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round(double($value) / $step) * $step}]
}

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# MACROS BY QUERY
set rams {}
set regfiles {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend rams $inst
  } elseif {[string match fakeregfile* [$master getName]]} {
    lappend regfiles $inst
  } else {
    error "floorplan: unexpected block [$inst getName] ([$master getName])"
  }
}
if {[llength $rams] != 4 || [llength $regfiles] != 2} {
  error "floorplan: expected 4 fakeram and 2 fakeregfile instances, found [llength $rams] and [llength $regfiles]"
}
set ram_master [[lindex $rams 0] getMaster]
set rf_master  [[lindex $regfiles 0] getMaster]
set ram_w [um [$ram_master getWidth]]
set ram_h [um [$ram_master getHeight]]
set rf_w  [um [$rf_master getWidth]]
set rf_h  [um [$rf_master getHeight]]
lassign $macro_halo halo_x halo_y

# CELL AREA
# The netlist has plain flops that become scan flops after the floorplan, so
# the core is sized for the scan flop area. Hold buffers are counted per macro
# data input that a net drives.
set cell_area 0.0
set scan_growth 0.0
set hold_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set tied 0
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
        if {!$tied && ![string match *clk* [$mterm getName]]} {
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
      set scan_master [[ord::get_db] findMaster ${scan}$suffix]
      set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
    }
  }
}
set hold_area [expr {$hold_inputs * $hold_buffers_per_macro_input * [master_area [[ord::get_db] findMaster $hold_buffer_cell]]}]
set sized_area [expr {$cell_area + $scan_growth + $hold_area}]

# CORE SIZE
# Macros sit flush with the north and south core edges, so each keeps a halo
# on its inner side only. The regfile and the back-to-back RAM pair each get
# a halo on both their west and east sides.
set blocked [expr {2 * (($rf_w + 2 * $halo_x) * ($rf_h + $halo_y) + (2 * $ram_w + 2 * $halo_x) * ($ram_h + $halo_y))}]
set core_area [expr {$sized_area / $core_utilization + $blocked}]
set core_w [expr {sqrt($core_area / $core_aspect)}]
set core_h [expr {$core_w * $core_aspect}]

# Both RAM rows and a band of rows between them must fit in the height; a
# small netlist gives a taller, narrower core at the same utilization.
set least_h [expr {2 * ($ram_h + $halo_y) + $middle_rows_height}]
if {$core_h < $least_h} {
  set core_h $least_h
  set core_w [expr {$core_area / $core_h}]
}

lassign $core_margin margin_b margin_t margin_l margin_r
lassign $die_step step_x step_y
set die_w [snap [expr {$core_w + $margin_l + $margin_r}] $step_x]
set die_h [snap [expr {$core_h + $margin_b + $margin_t}] $step_y]
set core_lx $margin_l
set core_ly $margin_b
set core_ux [expr {$die_w - $margin_r}]
set core_uy [expr {$die_h - $margin_t}]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]
set free_area [expr {$core_w * $core_h - $blocked}]

puts [format "floorplan: cells %.1f um2, scan growth %.1f, hold allowance %.1f (%d macro inputs), sized %.1f" \
  $cell_area $scan_growth $hold_area $hold_inputs $sized_area]
puts [format "floorplan: macros and halos %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $blocked $die_w $die_h $core_w $core_h [expr {100.0 * $sized_area / $free_area}]]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site [$site getName]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACRO PLACEMENT
# West to east: lane FIFOs, the regfile with its pins east, the issue and
# counter channel, the RAM pair back to back with pins west and east, then the
# decide, copy and config logic out to the east edge. North macros are flipped
# so that their clock and enable pins face the middle of the slice.
set site_w [um [$site getWidth]]
set free_w [expr {$core_w - 2 * $ram_w - $rf_w - 4 * $halo_x}]
lassign $slice_column_shares share_fifo share_issue share_decide
set rf_x   [expr {$core_lx + [snap [expr {$share_fifo * $free_w + $halo_x}] $site_w]}]
set pair_x [expr {$rf_x + $rf_w + [snap [expr {$share_issue * $free_w + 2 * $halo_x}] $site_w]}]
set channels [list \
  [expr {$rf_x - $core_lx - $halo_x}] \
  [expr {$pair_x - $rf_x - $rf_w - 2 * $halo_x}] \
  [expr {$core_ux - $pair_x - 2 * $ram_w - $halo_x}]]
foreach channel $channels {
  if {$channel < $macro_pin_clearance} {
    error [format "floorplan: a logic channel of %.2f um is under the %.2f um pin clearance" $channel $macro_pin_clearance]
  }
}
puts [format "floorplan: logic channels %.2f %.2f %.2f um" {*}$channels]

set north_y [expr {$core_uy - $ram_h}]
set north_rf_y [expr {$core_uy - $rf_h}]
place_macro -macro_name [[lindex $regfiles 0] getName] -location [list $rf_x $north_rf_y] -orientation R180 -exact
place_macro -macro_name [[lindex $regfiles 1] getName] -location [list $rf_x $core_ly] -orientation MY -exact
place_macro -macro_name [[lindex $rams 0] getName] -location [list $pair_x $north_y] -orientation MX -exact
place_macro -macro_name [[lindex $rams 1] getName] -location [list [expr {$pair_x + $ram_w}] $north_y] -orientation R180 -exact
place_macro -macro_name [[lindex $rams 2] getName] -location [list $pair_x $core_ly] -orientation R0 -exact
place_macro -macro_name [[lindex $rams 3] getName] -location [list [expr {$pair_x + $ram_w}] $core_ly] -orientation MY -exact
foreach inst [concat $rams $regfiles] {
  $inst setPlacementStatus FIRM
}

# TAPS AND ROWS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# POWER GRID
source $flow_dir/grid_slice.tcl

# PINS
# A layout that keeps an earlier interface takes that layout's pins at its
# own edge lengths (flow/pin_order.tcl).
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(PIN_ORDER_DEF)] && $::env(PIN_ORDER_DEF) ne ""} {
  source $flow_dir/pin_order.tcl
  place_earlier_pins $::env(PIN_ORDER_DEF)
} else {
  set die_cy [expr {$die_h / 2.0}]
  place_pin -pin_name $clock_port -layer $pin_layer -location [list $die_w $die_cy] -force_to_die_boundary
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
    set side [dict get {west left east right north top south bottom} $edge]
    set_io_pin_constraint -pin_names $names \
      -region [format "%s:%.3f-%.3f" $side [expr {$low * $die_h}] [expr {$high * $die_h}]]
  }
  place_pins -hor_layers $pin_layer -ver_layers M5 -exclude top:* -exclude bottom:*
}

run_hook floorplan_end
save_stage 1_1_floorplan

set check_placed 0
source $flow_dir/checks.tcl
