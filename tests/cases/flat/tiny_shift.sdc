create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_input_delay -clock clk 150 [get_ports data_in]
set_output_delay -clock clk 50 [get_ports data_out]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
