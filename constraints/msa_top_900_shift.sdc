# CLOCKS
# Both clocks come from the tester at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Shift mode: scan_en is held high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] msa_top_900_common.sdc]

# SCAN PORTS
# The tester takes 1000 ps each way. scan_in then reaches slice 0 well inside
# the slice's own 2000 ps budget.
set_input_delay {*}$core_outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 1000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# Chain 7 ends on the reg_clk segment, so its output is timed on reg_clk.
set_output_delay {*}$reg_outside -max 1000 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]
