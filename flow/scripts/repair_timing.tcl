# Port buffers, electrical repair and setup repair at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage scan_stitch

estimate_parasitics -placement

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
# buffer_ports leaves out inputs under case analysis, so scan_en and test_mode get theirs here.
foreach port {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Electrical repair
repair_design

# Scan enable and test mode trees (setup.tcl)
repair_test_nets
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# Setup repair
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
report_worst_slack -max
report_tns

global_connect

save_stage repair_timing
