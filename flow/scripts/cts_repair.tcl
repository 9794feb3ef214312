# Timing repair after the tree, setup at SS and hold at FF, with the SDC read again

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
# The port budgets count from the mean register arrival, which needs the parasitics.
read_sdc $flow_dir/constraints/func.sdc
report_slack "after the tree"

# Scan chains by clock leaf
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement
report_slack "after scan order"

# Slew and capacitance are repaired with margins, since routed wires add to the estimates: the
# routed database of run r21 had 440 data pins over the slew limit at SS, most by under 30%.
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
# The gate copies of the tree stage hang on the scan enable tree (setup.tcl).
repair_test_nets -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose

# The cap only guards against a runaway repair. Reaching it is an error (RSZ-0060) that keeps the
# buffers already inserted, and the stage goes on.
unset_dont_use [get_lib_cells $hold_delay_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_delay_cells]
report_slack "after repair"

detailed_placement
check_placement
global_connect

save_stage cts_repair
