# Hold repair leaves ends that already meet the margin as they are.
if {!$::hold_pad_met_ends} {
  lappend ::repair_options -hold_missed_only
}
