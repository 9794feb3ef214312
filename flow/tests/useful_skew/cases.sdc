create_clock -name core_clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_propagated_clock [get_clocks core_clk]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_input_delay -clock core_clk -max 100 [get_ports din]
set_input_delay -clock core_clk -min 0 [get_ports din]
set_output_delay -clock core_clk -max 100 [get_ports dout]
set_output_delay -clock core_clk -min 0 [get_ports dout]
