# CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]

# MODE
# Shift mode: scan_en is held high, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] msa_slice_900_common.sdc]

# SCAN PORTS
set_input_delay {*}$core_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
