# TIMING AFTER THE TREE
proc report_stage {stage} {
  set report [open $::reports_dir/${stage}_timing.rpt w]
  puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
  puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
  puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
  puts $report "total negative hold slack [format %.1f [sta::total_negative_slack -min]] ps"
  close $report
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins fanout} -digits 1 > $::reports_dir/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
      -fields {slew cap input_pins fanout} -digits 1 > $::reports_dir/${stage}_hold_$corner.rpt
  }
  report_clock_skew -digits 1 > $::reports_dir/${stage}_skew.rpt
  report_clock_skew -hold -digits 1 >> $::reports_dir/${stage}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports_dir/${stage}_electrical.rpt
  report_design_area > $::reports_dir/${stage}_area.rpt
  set report [open $::reports_dir/${stage}_timing.rpt]
  puts -nonewline [read $report]
  close $report
  report_design_area
}
