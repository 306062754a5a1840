source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] load.tcl]
source $flow_dir/clock_procs.tcl
run_hook cts_begin

set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set moved [step_macros_onto_tracks]
incr moved [step_macros_under_straps]
if {$moved} {
  lay_grid_again
}
set memory_clocks [detach_memory_clocks]

# TREE
set_wire_rc -clock -layer $clock_wire_layer
set cts_options [list -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter]
run_hook cts_options
release_spare_flops
clock_tree_synthesis {*}$cts_options
hang_memory_clocks $memory_clocks

# SCAN ORDER
if {[info exists scan_order_by_tree] && $scan_order_by_tree} {
  source $flow_dir/scan_procs.tcl
  source $flow_dir/scan_order.tcl
  order_scan_chains
}

# REPAIR
hold_spares
# Port delays count from the mean register arrival once the tree stands, so
# the constraints are read again before timing is repaired.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_with_scan_enable
set repair_options {}
run_hook repair_options
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options
detailed_placement
optimize_mirroring

run_hook cts_end
save_stage 4_cts

source $flow_dir/report_stage.tcl
report_stage cts

set check_placed 1
source $flow_dir/checks.tcl
