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

# Electrical repair of the scan enable and test mode trees
# Both ports are constant under case analysis in every mode, and the resizer then leaves their nets
# alone, so their trees are repaired with the case lifted for a moment. Every stage that adds loads
# to them runs it: the tree stage's gate copies take their original's SE net, which left 610 gate SE
# pins at up to 1.26 ns of slew at SS on the routed database of run r21.
proc repair_test_nets {args} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Detailed route of a change on a routed database
# The router finds pin access only for the instances that it has to route. A worker that rips up an
# untouched routed net beside the change can then meet a pin without an access point and stop
# (DRT-1231; route repair on the routed database of run r21 stopped so at 20% of its first
# iteration). The nets of the pins that it names lose their wires and the route runs again, each
# run from the stored database, which the router writes only at its end. After two such runs every
# signal wire is removed and the route runs once more from the kept guides.
proc detailed_route_change {report} {
    set block [ord::get_db_block]
    for {set run 1} {1} {incr run} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        # The names keep the database's escapes (u_x.q\[3\]$_DFF_P_); an unescaped form is tried as well
        set pins [lsort -unique [lmap {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
        if {![llength $pins] || $run > 3} {
            error "detailed route stopped: $message"
        }
        if {$run == 3} {
            set nets 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr nets
                }
            }
            puts "detailed route run $run: DRT-1231 on [llength $pins] pins, every wire removed ($nets nets)"
            continue
        }
        set nets 0
        foreach pin $pins {
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                error "detailed route stopped on $pin, which the database does not have"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        puts "detailed route run $run: DRT-1231 on [llength $pins] pins, $nets nets routed again"
    }
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
}
