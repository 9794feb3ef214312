# Detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage_corners global_route

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# A marker report after each iteration shows where the violations stand while the route converges.
detailed_route -output_drc $build/detail_route_drc.rpt -drc_report_iter_step 1 -verbose 1

save_stage detail_route

# Parasitics for route repair
# Extraction rewrites the stored wires in path order, and a later detailed route on those wires fails
# its connectivity check (signal 11), so the database is saved first.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/detail_route.spef
