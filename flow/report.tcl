# TIMING AT PLACEMENT
estimate_parasitics -placement
set report [open $reports_dir/place_timing.rpt w]
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative setup slack [format %.1f [sta::total_negative_slack -max]] ps"
puts $report "worst hold slack [format %.1f [sta::worst_slack -min]] ps"
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 1 > $reports_dir/place_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/place_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
report_design_area > $reports_dir/place_area.rpt
