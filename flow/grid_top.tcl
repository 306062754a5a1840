# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc add_straps {grid layer values} {
  lassign $values width spacing pitch offset count
  set extra [expr {$count eq "" ? {} : [list -number_of_straps $count]}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$extra
}

# CORE GRID
# The spine's rails reach M6 as in the slice. M7 straps run over the spine and
# the port strips, and M8 and M9 form the mesh that the bumps feed.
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
# The analysis draws a slice's current at the middle of each M6 supply pin,
# so each rail has two M7 straps within 1.8 um of the slice's centre line.
# M8 pairs sit over each pair of pins, and the core's M9 runs across.
# Offsets count from the slice origin to the centre of the first (VSS) strap.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells $slice_master \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_straps slices M7 $slice_strap_m7_centre
add_straps slices M7 $slice_strap_m7
add_straps slices M8 $slice_strap_m8
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch 0.114

# BANK GRID
define_pdn_grid -name banks -voltage_domains CORE -macro -cells {fakeregfile.*} \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# BUMP SITES
# Feed points for IR analysis: a checkerboard of VDD and VSS bumps over the
# whole die, each rail on a grid of at most bump_pitch, with each bump fed on
# every M9 strap of its rail under its pad, at five points along the strap.
set m9 [[ord::get_db_tech] findLayer M9]
set die [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]
set die_h [expr {[$die dy] / double($dbu)}]
set columns [expr {int(ceil($die_w / ($bump_pitch / 2.0)))}]
set rows [expr {int(ceil($die_h / ($bump_pitch / 2.0)))}]
set step_x [expr {$die_w / $columns}]
set step_y [expr {$die_h / $rows}]
set sources [open $results_dir/power_sources.toml w]
foreach net_name {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ([$box yMax] - [$box yMin]) > ([$box xMax] - [$box xMin])} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  set points {}
  set bumps 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {($column + $row) % 2 != $parity} continue
      set bump_x [expr {($column + 0.5) * $step_x}]
      set bump_y [expr {($row + 0.5) * $step_y}]
      set fed 0
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $bump_spread / 2} continue
        foreach offset [list [expr {-$bump_spread / 2}] [expr {-$bump_spread / 4}] 0 [expr {$bump_spread / 4}] [expr {$bump_spread / 2}]] {
          set point [expr {$bump_y + $offset}]
          if {$point > $low && $point < $high} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
            set fed 1
          }
        }
      }
      if {!$fed} {
        error "grid: no $net_name strap under the bump at ($bump_x, $bump_y)"
      }
      incr bumps
    }
  }
  puts $sources "sources.$net_name = \[[join $points {, }]\]"
  puts [format "grid: %d %s bumps on a %.2f x %.2f um checkerboard, %d feed points" $bumps $net_name $step_x $step_y [llength $points]]
}
close $sources
