# Fill, then the final database, DEF and netlist

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners detail_route

filler_placement [lmap cell $fill_cells {string cat $cell _L}]
check_placement
global_connect

save_stage final
write_def $build/final.def
write_verilog -remove_cells [lmap cell [concat $fill_cells TAPCELL_ASAP7_75t] {string cat $cell _L}] $build/final.v
