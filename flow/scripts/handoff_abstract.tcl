# LEF abstract and the netlist with its physical cells

source [file join [file dirname [info script]] setup.tcl]

set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out
read_db [file normalize $::env(HANDOFF_DESIGN)]

write_abstract_lef -bloat_occupied_layers $out/quinault_sqp.lef
write_verilog -include_pwr_gnd $out/quinault_sqp_physical.v
