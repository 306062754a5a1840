set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
source $flow_dir/clock_procs.tcl
run_hook global_route_begin

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports_dir/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_with_scan_enable
set repair_options {}
run_hook repair_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt

run_hook global_route_end
save_stage 5_1_grt

estimate_parasitics -global_routing
source $flow_dir/report_stage.tcl
report_stage grt
