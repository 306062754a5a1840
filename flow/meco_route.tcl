set flow_dir    [file dirname [file normalize [info script]]]
set results_dir $::env(RESULTS_DIR)
set reports_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : $results_dir}]
file mkdir $results_dir $reports_dir
set_thread_count $::env(NUM_CORES)
set start_time [clock seconds]

# LIBRARIES
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# DESIGN
# The session reads the DEF, since the same steps on an .odb crash.
read_def $::env(ECO_DEF)
set block  [ord::get_db_block]
set design [$block getName]
source $flow_dir/settings/$design.tcl
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $flow_dir/settings/${design}_$::env(FLOW_GRADE).tcl
}

# CHANGED NETS
set changed [dict create]
set list_file [open $::env(CHANGED_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "meco: changed net $name is not in [file tail $::env(ECO_DEF)]"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "meco: changed net $name is a special or supply net"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  error "meco: $::env(CHANGED_NETS) lists no net"
}

# Wiring left on a changed net would be taken as a start and only completed.
set cleared 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "meco: [dict size $changed] changed nets, wiring removed from $cleared of them"

# HELD NETS
# Every other net becomes special, with each wire shape copied into a special
# wire, so that neither router moves it. Marking wires FIXED or dont_touch
# does not stop an incremental reroute from moving neighbours.
proc segment_box {x0 y0 ext0 x1 y1 ext1 half} {
  if {$y0 == $y1 && $x0 != $x1} {
    if {$x0 > $x1} {
      lassign [list $x1 $ext1 $x0 $ext0] x0 ext0 x1 ext1
    }
    return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x1 + $ext1}] [expr {$y0 + $half}]]
  }
  if {$y0 > $y1} {
    lassign [list $y1 $ext1 $y0 $ext0] y0 ext0 y1 ext1
  }
  if {$y0 == $y1} {
    return [list [expr {$x0 - $ext0}] [expr {$y0 - $half}] [expr {$x0 + $ext1}] [expr {$y0 + $half}]]
  }
  if {$x0 != $x1} {
    error "diagonal segment ($x0 $y0) ($x1 $y1)"
  }
  return [list [expr {$x0 - $half}] [expr {$y0 - $ext0}] [expr {$x0 + $half}] [expr {$y1 + $ext1}]]
}

# The decoder's op codes are numbered as in dbWireDecoder::OpCode: PATH 0,
# POINT 4, POINT_EXT 5, VIA 6, TECH_VIA 7, RECT 8, ITERM 9, BTERM 10, RULE 11,
# END_DECODE 12. A segment is drawn as the writer of the DEF meant it, half
# the width wide on each side and extended by half the width unless the point
# gives its own extension.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set have_point 0
  set shapes 0
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set have_point 0
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set ext $half
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$have_point} {
          odb::dbSBox_create $swire $layer {*}[segment_box $last_x $last_y $last_ext $x $y $ext $half] NONE
          incr shapes
        }
        lassign [list $x $y $ext 1] last_x last_y last_ext have_point
      }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        odb::dbSBox_create $swire $via $last_x $last_y NONE
        incr shapes
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set last_ext $half
      }
      8 {
        lassign [$decoder getRect] dx0 dy0 dx1 dy1
        odb::dbSBox_create $swire $layer [expr {$last_x + $dx0}] [expr {$last_y + $dy0}] \
          [expr {$last_x + $dx1}] [expr {$last_y + $dy1}] NONE
        incr shapes
      }
      9 - 10 {}
      11 {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      }
      12 {
        break
      }
      default {
        # Junctions, shorts and virtual wires do not come from a DEF.
        error "meco: net [$net getName] has wire op code $op, which is not copied"
      }
    }
  }
  odb::dbWire_destroy [$net getWire]
  return $shapes
}

set held 0
set held_unrouted 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr held_shapes [hold_net $net]
  } else {
    incr held_unrouted
  }
  $net setSpecial
  incr held
}
puts "meco: $held nets held, $held_shapes shapes made special wires, $held_unrouted held nets without wiring"

# ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/meco_congestion.rpt -verbose

set drc_report $reports_dir/meco_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1

# Only the changed nets are still regular nets, so only they are checked.
set antenna_nets [check_antennas -report_file $reports_dir/meco_antenna.rpt]

# RESULTS
# A tie net whose every load the fix took keeps its driver alone and no wire.
set unrouted {}
set single 0
dict for {name net} $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr single
  } elseif {[$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
puts "meco: $single changed nets left with one pin"

write_def $results_dir/7_2_meco_route.def

if {![file exists $drc_report]} {
  error "meco: the router wrote no $drc_report"
}
set report [open $drc_report]
set report_text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type:} $report_text]
if {$violations == 0 && [string trim $report_text] ne ""} {
  error "meco: $drc_report holds no violation that could be read"
}
puts "meco: router DRC violations $violations"
puts "meco: nets with antenna violations $antenna_nets"
puts "meco: run time [expr {[clock seconds] - $start_time}] s"

if {[llength $unrouted] > 0} {
  error "meco: [llength $unrouted] changed nets left without wiring: [lrange $unrouted 0 9]"
}
if {$violations > 0} {
  error "meco: $violations router DRC violations, see $drc_report"
}
