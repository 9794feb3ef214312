# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts_repair
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
# Congestion is bounded and reported, so that a route with overflow still reaches detailed routing.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/global_route_congestion.rpt -verbose

# The first full pass has no repair after global routing, to leave its time to detailed routing.
estimate_parasitics -global_routing
report_slack "after global route, no repair"
check_placement
global_connect

save_stage global_route
