set ::clock_tree_built 1
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
set_propagated_clock [all_clocks]
run_hook route_begin

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

check_antennas -report_file $reports_dir/antenna.rpt

run_hook route_end
save_stage 5_2_route
