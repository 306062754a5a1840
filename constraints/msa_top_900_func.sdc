# CLOCKS
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# MODE
# Functional mode: scan shift is held off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] msa_top_900_common.sdc]

# SCAN PORTS
# Nothing samples the scan ports in functional mode. They take the lane budget,
# which keeps the chain ends timed without pulling their flops toward the pins.
set_input_delay {*}$core_outside -max 555.5 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 555.5 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$reg_outside -max 555.5 [get_ports {scan_out[7]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[7]}]
