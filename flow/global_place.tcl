source [file join [file dirname [info script]] load.tcl]
run_hook global_place_begin

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 2_1_gplace
