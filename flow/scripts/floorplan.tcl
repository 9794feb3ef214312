# Floorplan: outline, rows, tracks, macros and pins

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_abstracts
read_verilog $build/synth.v
link_design quinault_sqp
read_sdc $flow_dir/constraints/func.sdc

# Outline from the synthesised area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$area / $core_utilization}]

# Die at the aspect ratio, long sides north and south; the core is the die less the margin, in whole rows and sites.
set row_height 0.270
set site_width 0.054
set m $core_margin
set die_height [expr {(4.8 * $m + sqrt(23.04 * $m * $m - 5.6 * (4.0 * $m * $m - $core_area))) / 2.8}]
set rows [expr {round(($die_height - 2 * $m) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $core_height / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
puts [format "Floorplan: cells and macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

source $flow_dir/scripts/macros.tcl
source $flow_dir/scripts/pins.tcl

save_stage floorplan
