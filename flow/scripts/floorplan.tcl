# Floorplan: outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_abstracts
read_verilog $build/synth.v
link_design quinault_sqp
read_sdc $flow_dir/constraints/func.sdc

# Fixed outline
source $flow_dir/scripts/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um at %.2f%%, die %.3f x %.3f um, aspect %.4f" \
    $area $core_width $core_height [expr {100.0 * $area / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width / $die_height}]]

set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $flow_dir/scripts/macros.tcl
source $flow_dir/scripts/pins.tcl

save_stage floorplan
