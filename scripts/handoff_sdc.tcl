proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff-sdc: cannot run, $name is not set"
    exit 1
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path] || [file size $path] == 0} {
    puts "handoff-sdc: cannot run, missing $path"
    exit 1
  }
}

set corners [setting HANDOFF_CORNERS]
set sdc     [setting HANDOFF_SDC]
set report  [setting HANDOFF_REPORT]
set slacks  [setting HANDOFF_SLACKS]
set flat    [expr {[info exists ::env(HANDOFF_FLAT)] ? $::env(HANDOFF_FLAT) : ""}]

# LIBRARIES AND LAYOUT
# All view corners are loaded together, so the register that stands for the
# mean clock arrival is the one nearest it at every corner.
define_corners {*}$corners

# The memories have one Liberty file for every corner, and reading it again
# for the next corner only warns that it was read before.
suppress_message STA 1140
foreach corner $corners {
  foreach lib [setting HANDOFF_LIBS_$corner] {
    need_file $lib
    read_liberty -corner $corner $lib
  }
}
foreach lef [setting HANDOFF_LEFS] {
  need_file $lef
  read_lef $lef
}
need_file [setting HANDOFF_ODB]
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  need_file [setting HANDOFF_SPEF_$corner]
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# CONSTRAINTS
need_file $sdc
set ::clock_tree_built 1
file mkdir [file dirname $report]
set read_log $report.read.log
sta::redirect_file_begin $read_log
read_sdc $sdc
sta::redirect_file_end
set channel [open $read_log]
set read_lines [split [string trim [read $channel]] \n]
close $channel
set faults {}
foreach line $read_lines {
  if {[regexp -nocase {warning|error|not found|does nothing|matches nothing} $line]} {
    lappend faults "reading $sdc: $line"
  }
}

# SLACK AT EVERY PORT
# The flattened file must time every port and every path as the file it came from.
proc slack_text {value} {
  if {$value eq "" || abs($value) > 1e20} {
    return none
  }
  format %.2f $value
}

set lines {}
lappend lines "setup [slack_text [sta::worst_slack -max]]"
lappend lines "hold [slack_text [sta::worst_slack -min]]"
lappend lines "setup_total [slack_text [sta::total_negative_slack -max]]"
lappend lines "hold_total [slack_text [sta::total_negative_slack -min]]"
set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $ports]] {
  set port [dict get $ports $name]
  lappend lines "$name [slack_text [get_property $port slack_max]] [slack_text [get_property $port slack_min]]"
}

# FLATTENING
# The mode file's source of the common file is replaced by that file, and
# each mean clock arrival by the register that stands for it. Asking for that
# arrival also made the clocks propagated, which the flat file states.
proc clock_arrival_pin {clock} {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "$clock has no propagated arrival at its registers"
  }
  return [get_full_name [lindex $words [expr {$at + 1}]]]
}

proc corner_words {} {
  if {[llength $::corners] < 2} {
    return [lindex $::corners 0]
  }
  return "[join [lrange $::corners 0 end-1] {, }] and [lindex $::corners end]"
}

proc flattened {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set out {}
  foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$} $line -> name]} {
      append out [flattened [file join [file dirname $path] $name]]
    } elseif {[regexp {^\s*source\s+\S+/sdc\.tcl\s*$} $line]} {
      continue
    } elseif {[regexp {^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$} $line -> head clock]} {
      set pin [clock_arrival_pin $clock]
      if {![dict size $::reference_pins]} {
        append out "# The routed tree is timed as built.\n"
        append out "set_propagated_clock \[all_clocks\]\n"
      }
      dict set ::reference_pins $clock $pin
      append out "# Budgets count from the mean arrival of $clock at the registers. This register\n"
      append out "# lies nearest that mean at [corner_words] in the routed block.\n"
      append out "${head}\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]\n"
    } else {
      append out $line\n
    }
  }
  return $out
}

proc corner_offset {clock pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin in $corner"
  }
  set mean [mean_clock_arrival $clock $corner]
  list [expr {($early + $late) / 2}] $mean
}

set report_lines {}
if {$flat ne ""} {
  set reference_pins {}
  if {[catch {flattened $sdc} text]} {
    lappend faults "flattening $sdc: $text"
  } elseif {[regexp {at_mean_arrival|mean_clock_arrival|\msource\M} $text]} {
    lappend faults "flattening $sdc: the result still sources a file or asks for the clock arrival"
  } else {
    file mkdir [file dirname $flat]
    set channel [open $flat w]
    puts -nonewline $channel $text
    close $channel
    set channel [open $slacks w]
    puts $channel [join $lines \n]
    close $channel
    dict for {clock pin} $reference_pins {
      lappend report_lines "[file tail $flat]: $clock budgets count from $pin"
      foreach corner $corners {
        lassign [corner_offset $clock $pin $corner] arrival mean
        lappend report_lines [format "  %s: register at %.1f ps, mean arrival %.1f ps, %+.1f ps off" $corner $arrival $mean [expr {$arrival - $mean}]]
      }
    }
  }
} else {
  need_file $slacks
  set channel [open $slacks]
  set expected [split [string trim [read $channel]] \n]
  close $channel
  set differences 0
  foreach want $expected got $lines {
    if {$want ne $got} {
      if {[incr differences] <= 5} {
        lappend faults "slack differs from the source constraints: '$got', expected '$want'"
      }
    }
  }
  if {$differences > 5} {
    lappend faults "[expr {$differences - 5}] more slacks differ"
  }
  lappend report_lines "[file tail $sdc]: [llength $lines] slacks compared with the source constraints, $differences differ"
}

set channel [open $report w]
foreach line [concat $report_lines $faults] {
  puts $channel $line
}
puts $channel "handoff-sdc [file tail $sdc]: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $channel
puts [join [concat $report_lines $faults] \n]
exit [expr {[llength $faults] ? 1 : 0}]
