create_clock -name core_clk -period 1250 [get_ports core_clk]
set_input_delay -clock core_clk 700 [get_ports lane2_valid]
