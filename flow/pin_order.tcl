# PINS OF AN EARLIER LAYOUT
# A layout that keeps the interface of an earlier one keeps the edge of every
# pin and its order along that edge while the edges change length. Each pin
# takes its earlier place along its edge scaled by the ratio of the edge
# lengths, on the nearest track of its layer at least two tracks past the pin
# before it, with its earlier layer and shape.

proc earlier_pins {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units]
      || ![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> die_lx die_ly die_ux die_uy]
      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]} {
    error "pin order: no units, die area or pins in $def_file"
  }
  set die_w [expr {double($die_ux - $die_lx) / $units}]
  set die_h [expr {double($die_uy - $die_ly) / $units}]
  set places {}
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> layer x1 y1 x2 y2]
        || ![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> x y orient]} {
      error "pin order: unparsed pin $name in $def_file"
    }
    if {$orient ni {N FN S FS}} {
      lassign [list $y1 $x1 $y2 $x2] x1 y1 x2 y2
    }
    set x [expr {double($x - $die_lx) / $units}]
    set y [expr {double($y - $die_ly) / $units}]
    set edges [list [list west $x $y] [list east [expr {$die_w - $x}] $y] \
      [list south $y $x] [list north [expr {$die_h - $y}] $x]]
    lassign [lindex [lsort -real -index 1 $edges] 0] edge -> position
    set size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]]
    lappend places [list [string map {\\ {}} $name] $edge $position $layer $size]
  }
  return [list $die_w $die_h $places]
}

proc place_earlier_pins {def_file} {
  lassign [earlier_pins $def_file] old_w old_h places
  set dbu [$::block getDbUnitsPerMicron]
  set die [$::block getDieArea]
  set new_w [expr {double([$die dx]) / $dbu}]
  set new_h [expr {double([$die dy]) / $dbu}]
  set signal_ports [expr {[llength [get_ports *]] - [llength [get_ports -quiet {VDD VSS}]]}]
  if {[llength $places] != $signal_ports} {
    error "pin order: $def_file has [llength $places] signal pins for $signal_ports signal ports"
  }

  foreach edge {west east south north} {
    set along [expr {$edge in {west east} ? $new_h : $new_w}]
    set old_along [expr {$edge in {west east} ? $old_h : $old_w}]
    set last ""
    foreach place [lsort -real -index 2 [lsearch -all -inline -index 1 $places $edge]] {
      lassign $place name -> position layer_name size
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set grid [$::block findTrackGrid $layer]
      if {$edge in {west east}} {
        lassign [$grid getGridPatternY 0] origin count step
      } else {
        lassign [$grid getGridPatternX 0] origin count step
      }
      set scaled [expr {$position * $along / $old_along}]
      set track [expr {round(($scaled * $dbu - $origin) / double($step))}]
      if {$last ne "" && $track < $last + 2} {
        set track [expr {$last + 2}]
      }
      if {$track < 0 || $track >= $count} {
        error "pin order: $name falls off the tracks of $layer_name on the $edge edge"
      }
      set last $track
      set at [expr {($origin + $track * $step) / double($dbu)}]
      lassign $size width height
      set location [dict get [list \
        west [list [expr {$width / 2}] $at] east [list [expr {$new_w - $width / 2}] $at] \
        south [list $at [expr {$height / 2}]] north [list $at [expr {$new_h - $height / 2}]]] $edge]
      place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    }
  }
  puts "floorplan: [llength $places] pins placed as in $def_file, scaled to the new edges"
}
