# Band ECO on the trimmed database: another size for a clock buffer or delay cell above a port
# register that the trim leaves outside the band, and a route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
load_stage_corners route_trim
set_propagated_clock [all_clocks]
# Placement estimates are set first, so that the nets that earlier stages changed and left to the
# fix stage's route are timed with a wire. The nets that the SPEF annotates keep its figures.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_eco.spef
}
estimate_unwired
read_sdc $flow_dir/constraints/func.sdc
source [file join [file dirname [info script]] band.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set registers [trim_port_registers]
report_figures "after the trim"
report_band "after the trim"
report_parasitic_annotation

# Port registers over the stage's limit, which leaves room for the route of the change
set over {}
foreach name [dict keys $registers] {
    if {[port_offset $name] > $band_route_limit} {
        lappend over $name
    }
}
puts "band: [llength $over] port registers over $band_route_limit ps: $over"
# Without a change the trimmed database and the closing ECO's extraction are the stage's result.
proc band_unchanged {} {
    global build
    file copy -force $build/route_trim.odb $build/route_band.odb
    file copy -force $build/route_eco.spef $build/route_band.spef
    # A copy keeps its source's date, which make would then take for an old result
    foreach name {route_band.odb route_band.spef} {
        file mtime $build/$name [clock seconds]
    }
    file delete $build/route_band_patch.def
    exit
}
# Left to the fix stage's route, the stage goes on to its hold repair.
if {![llength $over] && [route_each_stage]} {
    band_unchanged
}

# Wiring before the change, for the unchanged nets that the incremental route unwires
if {[route_each_stage]} {
    write_def $build/route_band_base.def
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

# Buffers and delay cells above each register, nearest first, but not the gates or the trunk.
# The trim cannot move a register whose clock cells it may not swap further: u_sgl.copy_select_q[1]
# on run r27 stayed late below SLVT buffers and a root gate whose swap its guards refused (review
# Z8), and u_slots.length_q[8][2] early below LVT ones. Another size moves the whole group below
# the cell. Each master of the list no wider than the cell is tried in its place, and the one that
# leaves the port registers below the cell's input net nearest the mean stays, under the trim's
# guards: no setup or hold figure worse but for a worst slack at or above zero, every port register
# below within the trim's limit or where it was, and the slew at its loads within the limit. A
# trial's swap can leave the cell's output net without parasitics, and so timed with no wire
# during the trials; after them the stage's parasitics are set again (stage_parasitics), and the
# figures that follow and the hold repair time the kept masters on the old wires' extraction.
# The means stay fixed during the trials, so the walk stops at a cell that clocks more than the
# stage's share of the sinks.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]]
set all_sinks [llength [skew_sinks_below [$clock_port getNet]]]
puts "band: $all_sinks clock sinks"
set changed {}
set trials 0
foreach name $over {
    foreach cell [clock_cells_above [$block findInst $name]] {
        if {[port_offset $name] <= $band_route_limit} break
        if {[skew_gate $cell] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
        set output [$cell findITerm Y]
        if {[llength [skew_sinks_below [$output getNet]]] > $band_group_share * $all_sinks} break
        set original [$cell getMaster]
        set width [$original getWidth]
        set before [figures]
        set offsets_before [offsets_below $cell]
        if {![dict size $offsets_before]} continue
        set slew_before [output_slew $cell]
        set worst_before [tcl::mathfunc::max {*}[dict values $offsets_before]]
        set best ""
        set best_worst $worst_before
        foreach master_name $band_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL" || $master eq $original || [$master getWidth] > $width} continue
            $cell swapMaster $master
            incr trials
            set after [figures]
            set offsets [offsets_below $cell]
            set worst [tcl::mathfunc::max {*}[dict values $offsets]]
            set slew [output_slew $cell]
            set keep [expr {$worst < $best_worst - 0.01 && $slew <= max($slew_before, $eco_band_slew)}]
            foreach index {0 1 2 3} {
                set new [lindex $after $index]
                set was [lindex $before $index]
                if {$new < $was - 0.01 && !($index in {0 2} && $new >= 0.0)} {
                    set keep 0
                }
            }
            dict for {below offset} $offsets {
                if {$offset > max([dict get $offsets_before $below], $trim_band_limit)} {
                    set keep 0
                }
            }
            puts [format "band: %s as %s: port registers below up to %.1f ps, %s offset %.1f ps, setup %.1f ps, hold %.1f ps, slew %.1f ps%s" \
                [$cell getName] $master_name $worst $name [dict get $offsets $name] [lindex $after 0] [lindex $after 2] $slew \
                [expr {$keep ? ", best so far" : ""}]]
            if {$keep} {
                set best $master
                set best_worst $worst
            }
            $cell swapMaster $original
        }
        if {$best ne ""} {
            $cell swapMaster $best
            refresh_means
            lappend changed $cell
            puts [format "band: %s from %s to %s, port registers below from %.1f to %.1f ps" [$cell getName] \
                [$original getName] [$best getName] $worst_before $best_worst]
        }
    }
    set offset [port_offset $name]
    puts [format "band: port register %s at %.1f ps from the mean%s" $name $offset \
        [expr {$offset > $band_route_limit ? ", still over the limit" : ""}]]
}
# Without this, the hold repair below stops on EST-0104 after any trial (parasitics.tcl)
if {$trials} {
    stage_parasitics $build/route_eco.spef
}
report_figures "after the band cells"
report_band "after the band cells"

# Hold on the closing ECO's extraction, with the flow's hold margin. The closing ECO repairs hold
# with no margin, on placement estimates for the nets that it changes, and its route from the
# guides moved hold at FF to -9.6 ps on 13 endpoints (run r33; the worst at the completion inputs,
# behind the closing ECO's own delay cells). Here every net that no stage has changed since the
# last route has its extraction, and the margin leaves room for the route that follows, which takes
# every net again from its guides. The new cells move and are routed with the band's cells.
if {[sta::worst_slack_cmd min] < 1e-12 * $hold_margin} {
    set names_before [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 0.1 -verbose
    set_dont_use [get_lib_cells $hold_delay_cells]
    set hold_cells 0
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend changed $inst
            incr hold_cells
        }
    }
    puts "band: $hold_cells hold cells"
    report_figures "after hold repair"
}
report_parasitic_annotation
# Trials that were undone leave their nets unwired in the incremental route, but the trimmed
# database still holds them as they were.
if {![llength $changed]} {
    band_unchanged
}

# Only the changed cells move, and none of them is wider than before
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $changed $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

# Nets of the changed cells lose their wires; the unchanged nets that the incremental route unwired
# get theirs back from the DEF before the change
set rerouted 0
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/route_band_congestion.rpt
if {![route_each_stage]} {
    defer_route route_band route_eco
    exit
}
set moved [dict create {*}[concat {*}[lmap inst $changed { list [$inst getName] 1 }]]]
set route {}
set restore {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    set net_changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set net_changed 1
        }
    }
    if {$net_changed} {
        lappend route $name
    } else {
        lappend restore $name
    }
}
puts "band: [llength $changed] cells changed, $rerouted wires removed, [llength $route] changed nets to route, [llength $restore] unchanged nets to restore"
set file [open $build/route_band_restore.txt w]
foreach name $restore {
    puts $file $name
}
close $file
file delete $build/route_band_patch.def
write_guides $build/route_band_patch.guide
write_def $build/route_band_patch.def
