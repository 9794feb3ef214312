# A small routed design for the parasitics state cases: a chain of flops and inverters, placed,
# routed and extracted, written as a database and a SPEF into PARASITICS_STATE_WORK.
set here [file dirname [info script]]
source $here/common.tcl
set work $::env(PARASITICS_STATE_WORK)

# Netlist: 60 flops, each feeding the next through an inverter
set chain [open $work/chain.v w]
puts $chain "module chain(input clk, input d, output q);"
puts $chain "  wire \[60:0\] s;"
puts $chain "  wire \[59:0\] qn;"
puts $chain "  assign s\[0\] = d;"
for {set i 0} {$i < 60} {incr i} {
    puts $chain "  DFFHQNx1_ASAP7_75t_SL r$i (.CLK(clk), .D(s\[$i\]), .QN(qn\[$i\]));"
    puts $chain "  INVx1_ASAP7_75t_SL i$i (.A(qn\[$i\]), .Y(s\[[expr {$i + 1}]\]));"
}
puts $chain "  assign q = s\[60\];"
puts $chain "endmodule"
close $chain

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog $work/chain.v
link_design chain
initialize_floorplan -die_area "0 0 20 20" -core_area "1 1 19 19" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
constraints
source $platform/setRC.tcl
global_placement -density 0.5
detailed_placement
set_routing_layers -signal M2-M7
global_route
detailed_route -output_drc $work/drc.rpt
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $work/chain.spef
write_db $work/chain.odb
