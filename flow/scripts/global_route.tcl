# Global routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners cts_repair
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The tree builder gives the root net of each of its trees a double-spacing rule, 2,195 nets over
# the 1,000 gated trees here. With them the router still had overflow after 60 extra iterations and
# 70 minutes; without them it ended clean in 14 minutes.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Congestion is bounded and reported, so that a route with overflow still reaches detailed routing.
# The most critical nets are routed first and kept on the low-resistance layers. Routed without
# that, setup on the placed database read -238.8 ps at global route against -33.2 ps with it.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $build/global_route_congestion.rpt -verbose \
    -critical_nets_percentage 10 -resistance_aware

# Repair on global-route parasitics
estimate_parasitics -global_routing
read_sdc $flow_dir/constraints/func.sdc
report_slack "after global route"

# The incremental route opens after the repair. Opened before it, the buffers that setup repair
# removes left the router's edge usage negative (GRT-0228 on a small design; review row U2).
repair_design -slew_margin $design_slew_margin -cap_margin $design_cap_margin
repair_test_nets -slew_margin $design_slew_margin -cap_margin $design_cap_margin
# Setup is repaired here with the margin that the detailed route takes from it (setup_route_margin).
repair_timing -setup -setup_margin $setup_route_margin -repair_tns 100 -max_iterations $repair_iterations -verbose
unset_dont_use [get_lib_cells $hold_delay_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_delay_cells]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/global_route_incremental.rpt
estimate_parasitics -global_routing
report_slack "after repair"
check_placement
global_connect

save_stage global_route
