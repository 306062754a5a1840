# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The descriptor SRAMs and sampling register files have one Liberty view for
# every corner, so their cells carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Pipe lanes
set lane_inputs [get_ports {lane*_valid lane*_data*}]
set_input_delay {*}$core_outside -max 631 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 631 [get_ports lane*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports lane*_ready]

# Copy port and configuration
set spine_outputs [get_ports {copy_valid copy_data* cfg_ack cfg_rdata* init_done}]
set spine_inputs [get_ports {copy_credit cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$core_outside -max 665 $spine_outputs
set_output_delay {*}$core_outside -min 0 $spine_outputs
set_input_delay {*}$core_outside -max 665 $spine_inputs
set_input_delay {*}$core_outside -min 0 $spine_inputs

# Reset
# core_rst_n comes from the top's reset register stage on core_clk, so it is
# timed like the other spine inputs.
set_input_delay {*}$core_outside -max 665 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
