# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The bank register files have one Liberty view for every corner, so their
# cells carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Pipe lanes
set lane_inputs [get_ports {pipe*_lane*_valid pipe*_lane*_data*}]
set_input_delay {*}$core_outside -max 555.5 $lane_inputs
set_input_delay {*}$core_outside -min 0 $lane_inputs
set_output_delay {*}$core_outside -max 555.5 [get_ports pipe*_lane*_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pipe*_lane*_ready]

# Enqueue ports
set enqueue_outputs [get_ports {enq*_valid enq*_data*}]
set_output_delay {*}$core_outside -max 444.4 $enqueue_outputs
set_output_delay {*}$core_outside -min 0 $enqueue_outputs
set_input_delay {*}$core_outside -max 444.4 [get_ports enq*_ready]
set_input_delay {*}$core_outside -min 0 [get_ports enq*_ready]

# REG_CLK INTERFACE
set reg_outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 4000 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# CROSSINGS
# reg_clk and core_clk are asynchronous. Every path between them is either a
# request, acknowledge or idle level into a two-flop synchronizer, or a command,
# staging or read-data word that stays unchanged while its level crosses. Each
# is held to one core_clk period, so a word has settled at its capture flops
# before the synchronized level that enables them, which comes at least two
# core_clk edges after the level is launched. Hold is not checked across.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both board resets are asynchronous to their clocks and enter two-flop reset
# synchronizers. Each is launched on the clock of its synchronizer only so that
# the first stage counts as a timed endpoint. The wire from the pin to that
# stage is held to one core_clk period, and hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock reg_clk 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 1111 -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
