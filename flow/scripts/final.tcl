# Fill, then the final database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
# The ECO revision's make rule names its own routed stage
load_stage_corners [expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "route_fix"}]

# Fillers in both flavours, since a gap next to an SLVT cell needs an SLVT filler (DPL-0050)
set fill_masters {}
foreach flavour {L SL} {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_$flavour
    }
}
filler_placement $fill_masters
check_placement
global_connect

save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $build/final.v
