# quinault_sqp scan shift mode (ps, fF)

# Shift clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks scan_clk]
}

# Test controls
# The tester holds scan_en high for the whole shift, so every scan flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds test_mode high, so rst_n reaches the registers directly and the reset synchroniser is bypassed.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so their delays get twice the margin, and so do
# their setup and hold checks. OpenSTA scales checks only by -cell_check, and takes a hold check
# as early, so the early factor above 1 is what widens it.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# Every port at half the shift period
set inputs [get_ports -filter "direction == input" *]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports clk]]
set inputs [lsearch -all -inline -not -exact $inputs [get_ports rst_n]]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Reset
# rst_n counts from the clock edge at the port, since the bound below ignores clock latency.
set_input_delay -clock scan_clk 0 [get_ports rst_n]
# rst_n is asynchronous and with test_mode high drives the register resets directly, so it is bounded at half the shift period instead of budgeted, and has no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_n]
# No hold check on rst_n, for the same reason as its bound above.
set_false_path -hold -from [get_ports rst_n]
