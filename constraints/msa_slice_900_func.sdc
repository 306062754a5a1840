# CLOCK
create_clock -name core_clk -period 1111 [get_ports core_clk]

# MODE
# Functional mode: scan shift is held off, so the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] msa_slice_900_common.sdc]

# SCAN PORTS
# Nothing samples the scan ports in functional mode. They take the lane budget,
# which keeps the chain ends timed without pulling their flops toward the pins.
set_input_delay {*}$core_outside -max 631 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 631 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
