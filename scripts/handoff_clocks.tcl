source [file join [file dirname [info script]] load_design.tcl]

proc fail_run {text} {
  puts "handoff-clocks: cannot run, $text"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
  return $::env($name)
}

set out        [setting CLOCKS_OUT]
set corner     [setting CLOCKS_CORNER]
set top        [setting CLOCKS_TOP]
set netlists   [setting CLOCKS_NETLISTS]
set top_spef   [setting CLOCKS_SPEF]
set blocks     [setting CLOCKS_BLOCKS]
set sdc        [setting CLOCKS_SDC]
set clocks     [setting CLOCKS_NAMES]
set block_spef ""
if {$blocks eq "none"} {
  set blocks {}
} else {
  set block_spef [setting CLOCKS_BLOCK_SPEF]
}

foreach file [concat $netlists [list $top_spef $sdc] $block_spef] {
  if {![file exists $file] || [file size $file] == 0} {
    fail_run "missing $file"
  }
}

# DESIGN
# The top with every copy of the block in its own netlist and parasitics.
suppress_msg 1212
sta::set_thread_count 1
set work [file rootname $out]
file mkdir $work
if {[catch {load_flat_design [setting CLOCKS_LIBS] [file join $work liberty] $netlists $top \
      $top_spef $blocks $block_spef $work/parasitics.txt} unannotated]} {
  fail_run $unannotated
}
if {$unannotated > 0} {
  fail_run "$unannotated loaded drivers have no parasitics, see $work/parasitics.txt"
}

# CONSTRAINTS
# The insertion delay is given without the sign-off derates, which widen
# early and late arrivals by 5% each way.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate
sta::worst_slack_cmd max

# ARRIVALS
proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# Each pin's early and late arrival, over the pins of one group: the least
# early arrival, the mean of the midpoints, the largest late arrival, and the
# spread of the late arrivals.
proc group_line {label arrivals} {
  set early [lsort -real [lmap entry $arrivals {lindex $entry 0}]]
  set late [lsort -real [lmap entry $arrivals {lindex $entry 1}]]
  set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $arrivals])}]
  format "  %-22s %6d %8s %8s %8s %8s" $label [llength $arrivals] [picoseconds [lindex $early 0]] \
    [picoseconds $mean] [picoseconds [lindex $late end]] [picoseconds [expr {[lindex $late end] - [lindex $late 0]}]]
}

set lines {}
foreach clock $clocks {
  set groups {}
  set unclocked 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set vertex [lindex [$pin vertices] 0]
    set late_path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early_path [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late_path eq "NULL" || $early_path eq "NULL"} {
      incr unclocked
      continue
    }
    set arrival [list [$early_path arrival] [$late_path arrival]]
    set name [get_full_name $pin]
    set level top
    if {[lindex [split $name /] 0] in $blocks} {
      set level [lindex [split $name /] 0]
    }
    set kind flops
    if {[string match fake* [[[$pin instance] cell] name]]} {
      set kind memories
    }
    dict lappend groups "$level $kind" $arrival
    dict lappend groups "all $kind" $arrival
    if {$level ne "top"} {
      dict lappend groups "blocks $kind" $arrival
    }
  }
  if {![dict size $groups]} {
    fail_run "no register clock pin of $clock has an arrival"
  }
  lappend lines "$clock $corner: arrival at the register clock pins from the $clock pin, ps"
  lappend lines [format "  %-22s %6s %8s %8s %8s %8s" group pins early mean late spread]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lappend lines [group_line $key [dict get $groups $key]]
  }
  if {$unclocked} {
    lappend lines "  $unclocked register clock pins have no arrival"
  }
}

set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
