source [file join [file dirname [info script]] load.tcl]
run_hook place_begin

set_routing_layers -signal $signal_layers -clock $clock_layers

# Placement blockages only keep logic out during global placement.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Every port that switches gets a buffer of its own at the pin.
buffer_ports -buffer_cell $port_buffer_cell

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

detailed_placement
optimize_mirroring

run_hook place_end
save_stage 3_place
write_verilog $results_dir/3_place.v

source $flow_dir/report.tcl

set check_placed 1
source $flow_dir/checks.tcl
