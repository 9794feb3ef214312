# Database of the closing ECO from the spliced DEF, with its parasitics

source [file join [file dirname [info script]] setup.tcl]
# The band stage routes its change with the same sessions under its own name
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "route_eco"}]
source [file join [file dirname [info script]] corners.tcl]
define_corners SS FF
foreach corner {SS FF} {
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$master.lib
    }
}
read_abstracts
read_def $build/${route_stage}.def
# The DEF has no routing guides, which the ECO revision's incremental route starts from
read_guides $build/${route_stage}_patch.guide
source $platform/setRC.tcl

# The DEF keeps the supply nets but not the rules that tie the cells to them, which the final
# stage's fill needs too.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement
save_stage $route_stage

# Timing after the ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${route_stage}.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/${route_stage}.spef
}

# Constraints on the extracted wires
# The port budgets count from the register that the SDC picks at the mean clock arrival, on the
# timing present when it is read. The ECO revision passes its own constraints.
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$flow_dir/constraints/func.sdc"}]
set_propagated_clock [all_clocks]
report_slack "after the route of $route_stage"
