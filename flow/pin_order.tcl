# PIN ORDER OF AN EARLIER LAYOUT
# A layout that keeps the interface of an earlier one keeps the edge and the
# order of every pin along it, while the edges' lengths change. The earlier
# layout's DEF gives each signal pin's place along its edge; place_pins then
# takes each pin group in that order (set_io_pin_constraint -group -order).

# Returns a dict from port name to {edge position}, edge one of west, east,
# south and north, position along the edge in DEF units.
proc pin_places {def_file} {
  set channel [open $def_file]
  set text [read $channel]
  close $channel
  if {![regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> die_lx die_ly die_ux die_uy]
      || ![regexp {\nPINS\s+\d+\s*;(.*?)\nEND PINS} $text -> pins]} {
    error "pin order: no die area or pins in $def_file"
  }
  set places [dict create]
  foreach statement [split $pins ";"] {
    if {![regexp {^\s*-\s+(\S+)\s+\+\s+NET} $statement -> name] || [regexp {\+\s+USE\s+(POWER|GROUND)} $statement]} {
      continue
    }
    if {![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> x y]} {
      error "pin order: unparsed pin $name in $def_file"
    }
    set name [string map {\\ {}} $name]
    set distances [list [list west [expr {$x - $die_lx}] $y] [list east [expr {$die_ux - $x}] $y] \
      [list south [expr {$y - $die_ly}] $x] [list north [expr {$die_uy - $y}] $x]]
    set nearest [lindex [lsort -integer -index 1 $distances] 0]
    dict set places $name [list [lindex $nearest 0] [lindex $nearest 2]]
  }
  return $places
}

# The ports of a group, each once (patterns of a group may overlap), in the
# earlier layout's order along the edge. Each must lie on the group's edge there.
proc ordered_pins {places names edge} {
  set keyed {}
  foreach name [lsort -unique $names] {
    if {![dict exists $places $name]} {
      error "pin order: port $name has no pin in the earlier layout"
    }
    lassign [dict get $places $name] old_edge position
    if {$old_edge ne $edge} {
      error "pin order: port $name lay on the $old_edge edge, its group is on the $edge edge"
    }
    lappend keyed [list $name $position]
  }
  set ordered {}
  foreach entry [lsort -integer -index 1 $keyed] {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Constrains one pin group to its stretch of the edge (side, begin and end in
# um, as place_pins takes them) in the earlier order. Where the clock pin, which
# is placed on its own at clock_at um along the same edge, lay amid the group,
# the group is split there, so that the clock keeps its place in the order.
proc constrain_ordered_group {places names edge side begin end clock_port clock_at} {
  set names [ordered_pins $places $names $edge]
  set parts [list [list $names $begin $end]]
  if {[dict exists $places $clock_port]} {
    lassign [dict get $places $clock_port] clock_edge clock_position
    if {$clock_edge eq $edge} {
      set before {}
      set after {}
      foreach name $names {
        if {[lindex [dict get $places $name] 1] < $clock_position} {
          lappend before $name
        } else {
          lappend after $name
        }
      }
      if {[llength $before] && [llength $after]} {
        if {$clock_at <= $begin || $clock_at >= $end} {
          error "pin order: the clock pin at $clock_at um is outside the group's stretch $begin-$end um"
        }
        set gap 0.5
        set parts [list [list $before $begin [expr {$clock_at - $gap}]] [list $after [expr {$clock_at + $gap}] $end]]
      }
    }
  }
  foreach part $parts {
    lassign $part part_names part_begin part_end
    set_io_pin_constraint -pin_names $part_names -group -order
    set_io_pin_constraint -pin_names $part_names -region [format "%s:%.3f-%.3f" $side $part_begin $part_end]
  }
}
