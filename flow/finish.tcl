set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
run_hook finish_begin

# FILL
filler_placement $filler_cells
global_connect

# ROUTING CHECKS
set antenna_faults [check_antennas -report_file $reports_dir/final_antenna.rpt]
drt::check_drc -output_file $reports_dir/final_drc.rpt
set drc_markers 0
if {[file exists $reports_dir/final_drc.rpt]} {
  set drc_report [open $reports_dir/final_drc.rpt]
  set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_report]]
  close $drc_report
}
puts "finish: $antenna_faults antenna faults, $drc_markers router markers"

# OUTPUTS
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
run_hook finish_end
save_stage 6_final
write_verilog -remove_cells [concat $filler_cells $tap_cell] $results_dir/6_final.v
write_sdc $results_dir/6_final.sdc

# EXTRACTION
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results_dir/6_final.spef
read_spef $results_dir/6_final.spef
source $flow_dir/report_stage.tcl
report_stage final

set check_placed 1
source $flow_dir/checks.tcl
if {$antenna_faults || $drc_markers} {
  error "finish: $antenna_faults antenna faults and $drc_markers router markers"
}
