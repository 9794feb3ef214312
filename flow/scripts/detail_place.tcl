# Detailed placement and the placed timing at the slow corner

source [file join [file dirname [info script]] setup.tcl]
load_stage repair_timing

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage detail_place
