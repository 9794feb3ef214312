# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts_repair
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Congestion is bounded and reported, so that a route with overflow still reaches detailed routing.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/global_route_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
read_sdc $flow_dir/constraints/func.sdc
report_slack "after global route"

# The incremental route opens after the repair. Opened before it, the buffers that setup repair
# removes left the router's edge usage negative (GRT-0228 on a small design; review row U2).
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose
unset_dont_use [get_lib_cells $hold_delay_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_delay_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $build/global_route_incremental.rpt
estimate_parasitics -global_routing
report_slack "after repair"
check_placement
global_connect

save_stage global_route
