# Timing repair after the tree, setup at SS and hold at FF, with the SDC read again

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_slack "after the tree"

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
report_slack "after repair"

detailed_placement
check_placement
global_connect

save_stage cts_repair
