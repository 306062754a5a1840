source [file join [file dirname [info script]] load.tcl]
source $flow_dir/spare_types.tcl

set db  [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [[$block findBTerm scan_en] getNet]

# FREE SITES
# Rows as free intervals, less the fixed cells and the placement blockages.
# The placed logic is left where global placement put it: detailed placement
# moves it off the spares, which are fixed from here on.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSite]]
}
set rows [lsort -integer -index 0 $rows]
set site_width [[lindex $rows 0 4] getWidth]
set row_height [[lindex $rows 0 4] getHeight]

array set taken {}
proc take {y x0 x1} {
  lappend ::taken($y) [list $x0 $x1]
}

# Rows stand at one pitch from the lowest, so a box covers rows by arithmetic.
set row_base [lindex $rows 0 0]
proc take_box {box} {
  set first [expr {$::row_base + max(0, ([$box yMin] - $::row_base + $::row_height - 1) / $::row_height) * $::row_height}]
  for {set y $first} {$y < [$box yMax]} {incr y $::row_height} {
    take $y [$box xMin] [$box xMax]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    take_box [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take_box [$blockage getBBox]
}

# Nearest free x in one row segment for a cell of the given width, or "".
proc free_x {row x width} {
  lassign $row y row_x0 row_x1
  set x [expr {$row_x0 + (($x - $row_x0) / $::site_width) * $::site_width}]
  set x [expr {max($row_x0, min($x, $row_x1 - $width))}]
  set busy [expr {[info exists ::taken($y)] ? $::taken($y) : {}}]
  set best ""
  foreach step {1 -1} {
    for {set probe $x} {$probe >= $row_x0 && $probe + $width <= $row_x1} {incr probe [expr {$step * $::site_width}]} {
      set clear 1
      foreach span $busy {
        if {$probe < [lindex $span 1] && $probe + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        if {$best eq "" || abs($probe - $x) < abs($best - $x)} {
          set best $probe
        }
        break
      }
    }
  }
  return $best
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost Inf
  foreach row $::rows {
    set row_y [lindex $row 0]
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost || $dy > 40 * $::dbu} {
      continue
    }
    set free [free_x $row $x $width]
    if {$free eq ""} {
      continue
    }
    set cost [expr {$dy + abs($free - $x)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $free $row_y [lindex $row 3]]
    }
  }
  if {$best eq ""} {
    error "spares: no free site near [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]"
  }
  lassign $best free row_y orient
  $inst setOrient $orient
  $inst setLocation $free $row_y
  $inst setPlacementStatus FIRM
  take $row_y $free [expr {$free + $width}]
}

# ANCHORS
# A group either follows registers, split by height into islands, or sits at
# a given point.
proc unit_flops {prefixes} {
  set flops {}
  foreach inst [$::block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $name]} {
        lappend flops $inst
        break
      }
    }
  }
  return $flops
}

proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc nearest_flop {x y {flops ""}} {
  if {$flops eq ""} {
    set flops $::all_flops
  }
  set best ""
  set best_distance Inf
  foreach inst $flops {
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Where the level asks for it, a spare flop takes its unit's clock ahead of
# any clock gate. At the top the sign-off equivalence check leaves the next
# state of a gated register that the RTL lacks undecided.
proc free_clock {net} {
  if {!$::spare_free_clock} {
    return $net
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getMTerm] eq "NULL"} {
      return $net
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      return $net
    }
    set net [[$gate findITerm CLK] getNet]
  }
  error "spares: no free clock above [$net getName]"
}

set all_flops [unit_flops {""}]

# INSERTION
set record [open $results_dir/spares.txt w]
set spare_count 0
set tie_count 0
foreach group $spare_groups {
  lassign $group name anchor islands recipe
  set cells {}
  foreach {type count} [dict get $spare_recipes $recipe] {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $type
    }
  }

  if {[string is double -strict [lindex $anchor 0]]} {
    set points [list [list [expr {round([lindex $anchor 0] * $dbu)}] [expr {round([lindex $anchor 1] * $dbu)}]]]
    set clock_flops [list [nearest_flop {*}[lindex $points 0]]]
  } else {
    set flops [unit_flops $anchor]
    if {[llength $flops] < $islands} {
      error "spares: group $name has [llength $flops] registers"
    }
    set flops [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $flops]
    set points {}
    set clock_flops {}
    set chunk [expr {([llength $flops] + $islands - 1) / $islands}]
    for {set start 0} {$start < [llength $flops]} {incr start $chunk} {
      set part [lrange $flops $start [expr {$start + $chunk - 1}]]
      set point [center_of $part]
      lappend points $point
      lappend clock_flops [nearest_flop {*}$point $flops]
    }
  }

  # Types are dealt in turn, so that every island of the group gets the mix.
  set island 0
  foreach point $points clock_flop $clock_flops {
    set members {}
    for {set index $island} {$index < [llength $cells]} {incr index [llength $points]} {
      lappend members [lindex $cells $index]
    }
    set island_name ${name}_$island
    set held {}
    set inputs {}
    set number 0
    foreach type $members {
      set master [$db findMaster $type]
      if {$master eq "NULL"} {
        error "spares: no cell $type"
      }
      set inst [odb::dbInst_create $block $master spare_${island_name}_$number]
      incr number
      place_near $inst {*}$point
      foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        switch [$mterm getName] {
          CLK {
            $pin connect [free_clock [[$clock_flop findITerm CLK] getNet]]
          }
          SE {
            $pin connect $scan_enable
          }
          SI {
          }
          default {
            lappend inputs $pin
          }
        }
      }
      if {[$master getName] ne $spare_flop_type} {
        lappend held $inst
      }
      set box [$inst getBBox]
      puts $record "[$inst getName] [$master getName] [$box xMin] [$box yMin] [$inst getOrient]"
      incr spare_count
    }

    # Each tie cell holds at most spare_tie_loads inputs of its island.
    set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] spare_${island_name}_tie_high]
    place_near $tie_high {*}$point
    $tie_high setDoNotTouch 1
    set box [$tie_high getBBox]
    puts $record "[$tie_high getName] $spare_tie_high [$box xMin] [$box yMin] [$tie_high getOrient]"
    incr tie_count
    for {set start 0} {$start < [llength $inputs]} {incr start $spare_tie_loads} {
      set index [expr {$start / $spare_tie_loads}]
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie_low] spare_${island_name}_tie_low_$index]
      place_near $tie {*}$point
      set net [odb::dbNet_create $block spare_${island_name}_low_$index]
      [$tie findITerm L] connect $net
      foreach pin [lrange $inputs $start [expr {$start + $spare_tie_loads - 1}]] {
        $pin connect $net
      }
      $net setDoNotTouch 1
      $tie setDoNotTouch 1
      set box [$tie getBBox]
      puts $record "[$tie getName] $spare_tie_low [$box xMin] [$box yMin] [$tie getOrient]"
      incr tie_count
    }

    # Spare flops stay free for the scan chains and the clock tree.
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    incr island
  }
}
close $record
puts "spares: $spare_count spare cells and $tie_count tie cells"

global_connect
save_stage 2_2_spares
