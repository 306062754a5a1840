# Usage: FLAT_* variables in the environment, then sta -no_init -exit scripts/flat_timing.tcl
#   FLAT_OUT         folder for the reports, emptied first
#   FLAT_MODE        mode name, for the reports
#   FLAT_CORNER      corner name, for the reports
#   FLAT_LIBS        file that lists the corner's Liberty files
#   FLAT_TOP         top module
#   FLAT_NETLISTS    netlists of the top and of every hardened block
#   FLAT_SPEF        parasitics of the top
#   FLAT_BLOCKS      instances of the hardened block
#   FLAT_BLOCK_SPEF  parasitics of that block, read once for each instance
#   FLAT_SDC         the top's constraints for the mode
#   FLAT_SKEW_CLOCK  clock whose arrival spread is measured, or empty
#   FLAT_SKEW_PS     limit on that spread
#   FLAT_COUPLING    factor on every coupling capacitance, or empty
#   FLAT_PATHS_BELOW setup slack in ps, or empty
# Writes timing.txt, and skew.txt when a clock is named, each ending in one
# PASS or FAIL line. With FLAT_PATHS_BELOW, paths.tsv also lists every setup
# endpoint whose worst slack is below it, for reading, not for judging. A run
# that cannot finish exits 1. The bad inputs in tests/cases/flat/ are run by
# make check-bad-inputs, where all must fail.
# With FLAT_COUPLING, timing.txt ends in a check-crosstalk line instead.

source [file join [file dirname [info script]] load_design.tcl]

proc fail_run {text} {
  puts "flat timing: cannot run, $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  fail_run "$name is not set"
}

set out       [setting FLAT_OUT]
set mode      [setting FLAT_MODE]
set corner    [setting FLAT_CORNER]
set top       [setting FLAT_TOP]
set netlists  [setting FLAT_NETLISTS]
set top_spef  [setting FLAT_SPEF]
set sdc       [setting FLAT_SDC]
set blocks    [setting FLAT_BLOCKS none]
set skew_clock [setting FLAT_SKEW_CLOCK none]
set coupling  [setting FLAT_COUPLING none]
set paths_below [setting FLAT_PATHS_BELOW none]
if {$blocks eq "none"} {
  set blocks {}
}
if {$skew_clock eq "none"} {
  set skew_clock ""
}
if {$coupling eq "none"} {
  set coupling ""
} elseif {![string is double -strict $coupling] || $coupling < 0} {
  fail_run "FLAT_COUPLING $coupling is not a factor"
}
if {$paths_below eq "none"} {
  set paths_below ""
} elseif {![string is double -strict $paths_below]} {
  fail_run "FLAT_PATHS_BELOW $paths_below is not a slack in ps"
}

file delete -force $out
file mkdir $out
set label "$mode $corner"

# CROSSTALK BOUND
# More coupling than extracted only slows paths and less only speeds them, so
# a factor above 1 is judged on setup alone and one below 1 on hold alone.
set check_name check-flat-timing
set judged {setup hold}
set detail $label
if {$coupling ne ""} {
  set check_name check-crosstalk
  if {$coupling > 1} {
    set judged setup
  } elseif {$coupling < 1} {
    set judged hold
  }
  append detail ", coupling x$coupling"
}

# INPUTS
set inputs [concat $netlists [list $top_spef $sdc]]
set block_spef ""
if {[llength $blocks]} {
  set block_spef [setting FLAT_BLOCK_SPEF]
  lappend inputs $block_spef
}
foreach file $inputs {
  if {![file exists $file] || [file size $file] == 0} {
    fail_run "missing $file"
  }
}

# COUPLING SCALED
# The timer takes every -coupling_reduction_factor but 0 as 1 (OpenSTA 3.1.0),
# so the coupling capacitances are scaled in run-time copies of the SPEF files
# instead and read as usual. Each net lists its own side of a coupling
# capacitance, which the timer then grounds on that net.
proc scale_coupling {file factor copy} {
  set input [open $file]
  set output [open $copy w]
  fconfigure $input -buffersize 1000000
  fconfigure $output -buffersize 1000000
  set scaled 0
  set in_net 0
  set in_cap 0
  while {[gets $input line] >= 0} {
    if {!$in_net} {
      if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> net total]} {
        if {![string is double -strict $total]} {
          close $input
          close $output
          error "unparsed net header in $file: $line"
        }
        set in_net 1
        set added 0.0
        set body {}
        continue
      }
      puts $output $line
      continue
    }
    if {[string index $line 0] eq "*"} {
      set in_cap [expr {[string trim $line] eq "*CAP"}]
    } elseif {$in_cap} {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] == 4} {
        lassign $fields id first second value
        if {![string is double -strict $value]} {
          close $input
          close $output
          error "unparsed coupling capacitance in $file: $line"
        }
        set added [expr {$added + $value * ($factor - 1)}]
        set line "$id $first $second [format %g [expr {$value * $factor}]]"
        incr scaled
      }
    }
    lappend body $line
    if {[string trim $line] eq "*END"} {
      puts $output "*D_NET $net [format %g [expr {$total + $added}]]"
      puts $output [join $body \n]
      set in_net 0
    }
  }
  close $input
  close $output
  if {$in_net} {
    error "$file ends inside net $net"
  }
  return $scaled
}

set coupling_lines {}
if {$coupling ne "" && $coupling != 1} {
  file mkdir $out/scaled
  foreach level {top block} {
    set file [set ${level}_spef]
    if {$file eq ""} continue
    set copy [file join $out scaled $level.spef]
    if {[catch {scale_coupling $file $coupling $copy} scaled]} {
      fail_run $scaled
    }
    lappend coupling_lines "$detail: $scaled coupling capacitances of $file scaled"
    set ${level}_spef $copy
  }
}

# DESIGN
suppress_msg 1212
sta::set_thread_count 2
if {[catch {load_flat_design [setting FLAT_LIBS] [file join $out liberty] $netlists $top \
      $top_spef $blocks $block_spef $out/parasitics.txt} unannotated]} {
  fail_run $unannotated
}
file delete -force $out/scaled

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# SLACK
proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

set timing_lines $coupling_lines
set timing_failed 0
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 > $out/$check.rpt
  set counted [expr {$check in $judged}]
  set verdict [expr {$counted ? "" : ", not judged"}]
  if {$worst > 1e20} {
    lappend timing_lines "$check $detail: no constrained path$verdict"
    if {$counted} {
      set timing_failed 1
    }
    continue
  }
  set violations [sta::endpoint_violation_count $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend timing_lines "$check $detail: worst slack [picoseconds $worst] ps, total [picoseconds $total] ps, $violations endpoints below zero$verdict"
  if {$counted && $worst < 0} {
    set timing_failed 1
  }
}
if {$unannotated > 0} {
  lappend timing_lines "$detail: $unannotated drivers have no parasitics, see $out/parasitics.txt"
  set timing_failed 1
}

set channel [open $out/timing.txt w]
foreach line $timing_lines {
  puts $channel $line
}
puts $channel "$check_name $label: [expr {$timing_failed ? "FAIL" : "PASS"}]"
close $channel

# CLOCK ARRIVAL SPREAD
# Every flop clocked by the clock counts, in the blocks and in the top.
# Late and early arrivals are compared among themselves, so the derates do not
# widen the spread.
if {$skew_clock ne ""} {
  set pins [all_registers -clock [get_clocks $skew_clock] -clock_pins -edge_triggered]
  set skew_lines {}
  set skew_failed 0
  set unclocked {}
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late_path eq "NULL" || $early_path eq "NULL"} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend arrivals [list [get_full_name $pin] [$late_path arrival] [$early_path arrival]]
  }
  if {[llength $arrivals] == 0} {
    fail_run "no register clock pin of $skew_clock has an arrival"
  }

  set channel [open $out/arrivals.tsv w]
  puts $channel "pin\tlate_ps\tearly_ps"
  foreach entry $arrivals {
    lassign $entry name late early
    puts $channel "$name\t[picoseconds $late]\t[picoseconds $early]"
  }
  close $channel

  # Spread by level
  set by_level {}
  foreach entry $arrivals {
    lassign $entry name late early
    set level top
    set first [lindex [split $name /] 0]
    if {$first in $blocks} {
      set level $first
    }
    dict lappend by_level $level $late
  }
  foreach level [lsort [dict keys $by_level]] {
    set values [lsort -real [dict get $by_level $level]]
    lappend skew_lines [format "%s %s: %d flops, late arrival %s to %s ps" $level $label [llength $values] \
      [picoseconds [lindex $values 0]] [picoseconds [lindex $values end]]]
  }

  set limit [expr {[setting FLAT_SKEW_PS] * 1e-12}]
  foreach {column kind} {1 late 2 early} {
    set sorted [lsort -real -index $column $arrivals]
    set first [lindex $sorted 0]
    set last [lindex $sorted end]
    set spread [expr {[lindex $last $column] - [lindex $first $column]}]
    lappend skew_lines "$skew_clock $label: $kind arrival spread [picoseconds $spread] ps over [llength $arrivals] flops, from [lindex $first 0] to [lindex $last 0]"
    if {$spread > $limit} {
      set skew_failed 1
    }
  }
  if {[llength $unclocked]} {
    lappend skew_lines "$skew_clock $label: [llength $unclocked] flops have no clock arrival, such as [lindex $unclocked 0]"
    set skew_failed 1
  }

  set channel [open $out/skew.txt w]
  foreach line $skew_lines {
    puts $channel $line
  }
  puts $channel "check-skew $label: [expr {$skew_failed ? "FAIL" : "PASS"}]"
  close $channel
}

# SETUP PATHS BELOW A SLACK
# The worst path to each endpoint is reported with input pins and split into
# cell arcs (input to output of one instance, clock to output included) and
# net arcs. The launch clock's arrival and an input port's external delay are
# in neither. An endpoint timed in two path groups keeps its worse path.
proc instance_of {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    return ""
  }
  return [string range $pin 0 [expr {$slash - 1}]]
}

proc path_split {end} {
  sta::redirect_string_begin
  sta::report_path_end $end
  set text [sta::redirect_string_end]
  set points {}
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(.*\)\s*$} $line -> delay time pin]} {
      lappend points [list $pin $delay $time]
    }
  }
  if {[llength $points] < 2} {
    error "no data path read for [get_full_name [$end pin]]:\n$text"
  }
  if {[lindex $points end 0] ne [get_full_name [$end pin]]} {
    error "data path of [get_full_name [$end pin]] ends at [lindex $points end 0]"
  }
  set cell 0.0
  set wire 0.0
  set previous [instance_of [lindex $points 0 0]]
  foreach point [lrange $points 1 end] {
    lassign $point pin delay
    set instance [instance_of $pin]
    if {$instance ne "" && $instance eq $previous} {
      set cell [expr {$cell + $delay}]
    } else {
      set wire [expr {$wire + $delay}]
    }
    set previous $instance
  }

  # Each delay is rounded on its own, hence the tolerance.
  set span [expr {[lindex $points end 2] - [lindex $points 0 2]}]
  if {abs($span - $cell - $wire) > 0.1} {
    error "data path of [get_full_name [$end pin]] spans $span ps, but its arcs add up to [expr {$cell + $wire}] ps"
  }
  return [list [lindex $points 0 0] $cell $wire]
}

if {$paths_below ne ""} {
  set most 1000000
  set limit [expr {$paths_below * 1e-12}]
  set ends [find_timing_paths -path_delay max -group_path_count $most -endpoint_path_count 1 \
    -sort_by_slack -slack_max [sta::time_sta_ui $limit]]
  if {[llength $ends] >= $most} {
    fail_run "more than $most setup paths below $paths_below ps"
  }
  sta::set_report_path_format full
  sta::set_report_path_digits 3
  sta::set_report_path_fields 1 0 0 0 0 0 0 0
  sta::set_report_path_no_split 1

  set channel [open $out/paths.tsv w]
  puts $channel "# $detail: setup endpoints below $paths_below ps"
  puts $channel [join {endpoint startpoint slack_ps arrival_ps required_ps cell_delay_ps wire_delay_ps skew_ps} \t]
  set listed {}
  foreach end $ends {
    if {[$end slack] >= $limit} continue
    set endpoint [get_full_name [$end pin]]
    if {[dict exists $listed $endpoint]} continue
    dict set listed $endpoint 1
    if {[catch {path_split $end} split]} {
      fail_run $split
    }
    lassign $split startpoint cell wire
    puts $channel [join [list $endpoint $startpoint [picoseconds [$end slack]] \
      [picoseconds [$end data_arrival_time]] [picoseconds [$end data_required_time]] \
      [format %.1f $cell] [format %.1f $wire] [picoseconds [$end clk_skew]]] \t]
  }
  close $channel
  puts "flat timing: $label, [dict size $listed] setup endpoints below $paths_below ps in $out/paths.tsv"
}

puts "flat timing: $label done, reports in $out"
