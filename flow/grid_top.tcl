# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer values} {
  lassign $values width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# CORE GRID
# The spine's rails reach M6 as in the slice. M7 straps run over the whole die
# and join the slices' M6 supply pins; M8 and M9 form the mesh that the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
foreach layer $rail_layers {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -pitch 0.54 -offset 0 -followpins
}
add_straps core M5 $strap_m5
add_straps core M6 $strap_m6
add_straps core M7 $strap_m7
add_straps core M8 $strap_m8
add_straps core M9 $strap_m9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# BANK GRID
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile.*} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# BUMP SITES
# Feed points for IR analysis: bumps of each rail on a square grid of
# bump_pitch on the M9 straps, each spread over the strap length under its pad.
set m9 [[ord::get_db_tech] findLayer M9]
set sources [open $results_dir/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ([$box yMax] - [$box yMin]) > ([$box xMax] - [$box xMin])} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set straps [lsort -real -index 0 -unique $straps]
  set strap_pitch [expr {[llength $straps] > 1 ? [lindex $straps 1 0] - [lindex $straps 0 0] : $bump_pitch}]
  set every [expr {max(1, int(round($bump_pitch / $strap_pitch)))}]
  set index 0
  foreach strap $straps {
    lassign $strap x low high
    if {$index % $every == 0} {
      for {set y [expr {$low + $bump_pitch / 4.0}]} {$y < $high} {set y [expr {$y + $bump_pitch}]} {
        foreach offset [list [expr {-$bump_spread / 2}] [expr {-$bump_spread / 4}] 0 [expr {$bump_spread / 4}] [expr {$bump_spread / 2}]] {
          set point [expr {$y + $offset}]
          if {$point > $low && $point < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
          }
        }
      }
    }
    incr index
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts "grid: [llength $points] feed points for $net_name on [llength $straps] M9 straps"
}
close $sources
