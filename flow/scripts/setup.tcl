# Session setup shared by the flow stages

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source $flow_dir/settings.tcl
set build [file normalize $::env(FLOW_BUILD)]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256}
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
suppress_message STA 1212

# Libraries, standard cells first so that the SDC is read in their units (ps, fF)
proc read_libraries {corner} {
    global platform macro_masters
    foreach vt {L SL} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty $file
            }
        }
    }
    foreach master $macro_masters {
        read_liberty $platform/lib/NLDM/$master.lib
    }
}

proc read_abstracts {} {
    global platform macro_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach master $macro_masters {
        read_lef $platform/lef/$master.lef
    }
}

# A stage reads the database of the stage before it, with the functional constraints
proc load_stage {previous {corner SS}} {
    global build flow_dir platform min_routing_layer max_routing_layer
    read_libraries $corner
    read_db $build/$previous.odb
    read_sdc $flow_dir/constraints/func.sdc
    source $platform/setRC.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
