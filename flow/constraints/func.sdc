# quinault_sqp functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks core_clk]
}

# Test controls
# The NIC ties scan_en and test_mode low in mission mode, so the shift muxes and the reset bypass of sqp_reset_sync carry no functional path.
set_case_analysis 0 [get_ports scan_en]
# Same reason as scan_en: test_mode only selects the unsynchronised reset for test.
set_case_analysis 0 [get_ports test_mode]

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
set outside [at_mean_arrival core_clk]

proc port_budget {budget ports} {
    global outside
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set_input_delay {*}$outside -max $budget $port
            set_input_delay {*}$outside -min 0 $port
        } else {
            set_output_delay {*}$outside -max $budget $port
            set_output_delay {*}$outside -min 0 $port
        }
    }
}

# Command input
port_budget 400 {cmd_tvalid cmd_tready cmd_tdata[*] cmd_tdest[*]}

# Completion stream
port_budget 450 {cpl_valid cpl_ready cpl_data[*] cpl_tag[*] cpl_last cpl_err}

# Host read request
port_budget 400 {rdreq_valid rdreq_ready rdreq_addr[*] rdreq_len[*] rdreq_tag[*]}

# Capsule output
port_budget 450 {cap_tvalid cap_tready cap_tdata[*] cap_tkeep[*] cap_tlast cap_tdest[*] cap_tuser[*]}

# Doorbell
port_budget 450 {db_valid db_ready db_qp[*] db_count[*]}

# Test ports
port_budget 400 {scan_en test_mode scan_in[*] scan_out[*]}

# Reset
# rst_n counts from the clock edge at the port, not from the mean register arrival: the bound below
# ignores clock latency, and after the tree the mean arrival would otherwise be charged to the path.
set_input_delay -clock core_clk 0 [get_ports rst_n]
# rst_n is asynchronous and in this mode reaches only the first stage of sqp_reset_sync, so it is bounded from the pin instead of budgeted, and has no hold check.
set_max_delay -ignore_clock_latency 300 -from [get_ports rst_n]
# No hold check on rst_n, for the same reason as its bound above.
set_false_path -hold -from [get_ports rst_n]
