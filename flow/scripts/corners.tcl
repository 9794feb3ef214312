# Two-corner sessions for the stages after the clock tree: SS for setup, FF for hold

proc load_stage_corners {previous} {
    global build flow_dir platform macro_masters min_routing_layer max_routing_layer
    define_corners SS FF
    foreach corner {SS FF} {
        foreach vt {L SL} {
            foreach group {AO INVBUF OA SIMPLE SEQ} {
                foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                    read_liberty -corner $corner $file
                }
            }
        }
        # The macros have a typical view only, which serves both corners with the SDC's wider derate.
        foreach master $macro_masters {
            read_liberty -corner $corner $platform/lib/NLDM/$master.lib
        }
    }
    read_db $build/$previous.odb
    set ::clock_tree_built 1
    read_sdc $flow_dir/constraints/func.sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
    set_dont_use_cells
}

# The platform's bars, repeated because the stages here read the libraries themselves
proc set_dont_use_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *DFFASRHQN* DHLx* DLLx*}
}

proc report_slack {label} {
    foreach side {max min} {
        set worst [expr {1e12 * [sta::worst_slack_cmd $side]}]
        set total [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
        puts [format "%s: %s worst %.1f ps, total %.1f ps" $label $side $worst $total]
    }
}
