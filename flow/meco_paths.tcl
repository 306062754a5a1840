set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# PATHS THROUGH THE FIX
# Every path through an output of a spare that the fix took, worst first.
# Times are in the constraints' unit, ps.
set assignment [open $::env(MECO_ASSIGNMENT)]
gets $assignment
set outputs {}
while {[gets $assignment line] >= 0} {
  set spare [lindex [split $line ,] 2]
  lappend outputs [get_pins -of_objects [get_cells $spare] -filter "direction == output"]
}
close $assignment

set out [open $::env(PATHS_REPORT) w]
puts $out "corner $::env(PATHS_CORNER), [llength $outputs] spare outputs"
foreach delay {max min} {
  set paths [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1000 -endpoint_path_count 1]
  puts $out ""
  puts $out "[expr {$delay eq "max" ? "setup" : "hold"}]: [llength $paths] endpoints, slack (ps) and endpoint"
  foreach path $paths {
    puts $out [format "%8.1f  %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
close $out
report_checks -through $outputs -path_delay max -fields {fanout cap slew} >> $::env(PATHS_REPORT)
report_checks -through $outputs -path_delay min -fields {fanout cap slew} >> $::env(PATHS_REPORT)
