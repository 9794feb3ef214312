# Closing ECO on the routed database: clock delay at early port registers, swaps on setup misses

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
load_stage_corners route_repair
set_propagated_clock [all_clocks]

# Extracted parasitics of route repair
# Placement estimates are set first, so that the nets of new cells are timed with a wire. The nets
# that the SPEF annotates keep its figures.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_repair.spef
}
estimate_unwired
read_sdc $flow_dir/constraints/func.sdc
report_slack "after route repair"
set registers [skew_port_registers]
skew_report_band "after route repair" $registers

# Connectivity and wiring before the ECO
# The incremental route takes the wires off every net whose cells were touched, swaps that were
# undone included, so the unchanged ones get their wiring back from this DEF.
set db [ord::get_db]
set block [ord::get_db_block]
if {[route_each_stage]} {
    write_def $build/route_eco_base.def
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

# Hold is never taken below zero, or below its worst figure where that is already negative.
proc hold_floor {} {
    expr {min(0.0, [sta::worst_slack_cmd min])}
}

# Clock delay at early port registers
# Registers on one clock net that lie more than the target before the mean at SS or FF share a
# cell at their clock pins, and a second one ahead of it where the first is not enough. Each cell
# of the list is tried, and the one that leaves the group nearest the mean stays, provided that
# the clock pins keep their slew limit. A delay cell driving a dozen clock pins gave them 150 ps of
# slew at SS in run r24. Hold at the
# group's inputs may fall to a floor, and hold repair then mends it with delay cells, since those
# inputs gain setup by the same delay.
set mean_late [skew_mean max]
set mean_early [skew_mean min]
proc band_groups {registers mean_late mean_early sign} {
    global eco_band_target
    set groups [dict create]
    foreach name [dict keys $registers] {
        set late [expr {$sign * ([skew_arrival $name/CLK max] - $mean_late)}]
        set early [expr {$sign * ([skew_arrival $name/CLK min] - $mean_early)}]
        if {$late > $eco_band_target || $early > $eco_band_target} {
            set net [[[[ord::get_db_block] findInst $name] findITerm CLK] getNet]
            dict lappend groups [$net getName] $name
        }
    }
    return $groups
}
proc group_offset {names mean_late mean_early} {
    set worst 0.0
    foreach name $names {
        set worst [expr {max($worst, abs([skew_arrival $name/CLK max] - $mean_late), abs([skew_arrival $name/CLK min] - $mean_early))}]
    }
    return $worst
}
proc group_slew {pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
set band_cells 0
dict for {net names} [band_groups $registers $mean_late $mean_early -1] {
    set offset [group_offset $names $mean_late $mean_early]
    set pins [lmap name $names { sta::find_pin $name/CLK }]
    set slew_limit [expr {max($eco_band_slew, [group_slew $pins])}]
    set ahead $pins
    for {set added 0} {$added < 2 && $offset > $eco_band_target} {incr added} {
        set before $offset
        set floor [expr {min([hold_floor], 1e-12 * $eco_band_hold_floor)}]
        lassign [skew_insert $ahead [lindex $eco_band_cells 0]] cell
        set inst [$block findInst $cell]
        set best ""
        foreach master $eco_band_cells {
            $inst swapMaster [$db findMaster $master]
            set trial [group_offset $names $mean_late $mean_early]
            if {$trial < $offset && [sta::worst_slack_cmd min] >= $floor && [group_slew $pins] <= $slew_limit} {
                set best $master
                set offset $trial
            }
        }
        if {$best eq ""} {
            skew_remove $cell
            break
        }
        $inst swapMaster [$db findMaster $best]
        incr band_cells
        puts [format "band: %s (%s) at %d registers on %s, %.1f to %.1f ps from the mean, clock slew %.1f ps" \
            $cell $best [llength $names] $net $before $offset [group_slew $pins]]
        # a second cell goes ahead of the first, which keeps driving the clock pins
        set ahead [list [sta::find_pin $cell/A]]
    }
    if {$offset > $eco_band_target} {
        puts [format "band: %d registers on %s left at %.1f ps from the mean" [llength $names] $net $offset]
    }
}

# Late port registers
# The clock cells above a late group go from LVT to SLVT, nearest first, where the group moves
# towards the mean and no other port register leaves the band further.
proc band_worst {registers mean_late mean_early} {
    group_offset [dict keys $registers] $mean_late $mean_early
}
set band_swaps 0
dict for {net names} [band_groups $registers $mean_late $mean_early 1] {
    set offset [group_offset $names $mean_late $mean_early]
    set worst [band_worst $registers $mean_late $mean_early]
    set above [$block findNet $net]
    while {$above ne "NULL" && $offset > $eco_band_target} {
        set driver [skew_driver $above]
        if {$driver eq "NULL" || ![skew_clock_cell $driver]} break
        set master [$driver getMaster]
        if {[regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
            set floor [hold_floor]
            $driver swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
            set trial [group_offset $names $mean_late $mean_early]
            set trial_worst [band_worst $registers $mean_late $mean_early]
            if {$trial < $offset && $trial_worst <= max($worst, $trial) && [sta::worst_slack_cmd min] >= $floor} {
                puts [format "band: %s to SLVT above %d registers on %s, %.1f to %.1f ps from the mean" \
                    [$driver getName] [llength $names] $net $offset $trial]
                set offset $trial
                set worst $trial_worst
                incr band_swaps
            } else {
                $driver swapMaster $master
            }
        }
        set above [[$driver findITerm [expr {[skew_gate $driver] ? "CLK" : "A"}]] getNet]
    }
}
# The hold repair below stops on EST-0104 after a swap above unless a delay cell was inserted
# before it, and a swap can leave its cell's output net without parasitics (parasitics.tcl), so
# the stage's parasitics are set again: each net that the SPEF annotates takes its figures, a net
# split by a delay cell with its old wire, and the delay cells' output nets a placement estimate.
stage_parasitics $build/route_repair.spef
report_slack "after the clock delay cells"
if {[sta::worst_slack_cmd min] < 0.0} {
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin 0.0 -max_buffer_percent 0.1 -verbose
    set_dont_use [get_lib_cells $hold_delay_cells]
    report_slack "after hold repair at the delayed registers"
}
skew_report_band "after the clock delay cells" $registers

# Swaps on setup misses at SS
# A swap stays where it raises the total negative slack without lowering the worst slack or
# taking hold below its floor, and of several candidates the one that gains most stays. Hold
# buffers on failing paths become buffers or shorter delay cells first. Then cells go from LVT to SLVT, which keeps their
# footprint and so their wires, and last to a stronger size of the same function.
proc failing_cells {filter} {
    global eco_paths
    set names {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count $eco_paths -endpoint_path_count 1 -slack_max 0] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # is_clock crashed OpenSTA (signal 11) on the input port cap_tready, so ports are skipped first
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set inst [sta::sta_to_db_inst $cell]
            if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && [{*}$filter $inst] ne ""} {
                lappend names [$inst getName]
            }
        }
    }
    # path order, worst path first
    set unique {}
    foreach name $names {
        if {[lsearch -exact $unique $name] < 0} {
            lappend unique $name
        }
    }
    return $unique
}

# A hold buffer may also become a shorter delay cell, where a buffer would take too much hold.
proc buffer_for {inst} {
    if {![regexp {^HB(\d)xp67_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> length flavour]} {
        return ""
    }
    set shorter [list BUFx2_ASAP7_75t_$flavour]
    for {set other 1} {$other < $length} {incr other} {
        lappend shorter HB${other}xp67_ASAP7_75t_$flavour
    }
    return $shorter
}

proc faster_flavour {inst} {
    if {![regexp {^(.*)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
        return ""
    }
    return ${base}_ASAP7_75t_SL
}

# Sizes of each function and flavour, without the platform's barred sizes. Registers and clock
# gates keep their sizes.
set sizes [dict create]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        set name [$master getName]
        if {[regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(S?L)$} $name -> function drive fast flavour]
                && ![regexp {^(DFF|SDF|ICG|DHL|DLL|HB|TAP|FILL|DECAP)} $name]} {
            dict lappend sizes $function/$flavour [list $drive $name]
        }
    }
}
proc stronger {inst} {
    global sizes
    set name [[$inst getMaster] getName]
    if {![regexp {^(.+?)x(\d+)(f?)_ASAP7_75t_(S?L)$} $name -> function drive fast flavour]
            || ![dict exists $sizes $function/$flavour]} {
        return ""
    }
    set larger {}
    foreach size [lsort -integer -index 0 [dict get $sizes $function/$flavour]] {
        lassign $size other master
        if {$other > $drive || ($other == $drive && $master ne $name)} {
            lappend larger $master
        }
    }
    return $larger
}

proc swap_pass {filter} {
    set swapped 0
    foreach name [failing_cells $filter] {
        set inst [[ord::get_db_block] findInst $name]
        set candidates [{*}$filter $inst]
        if {![llength $candidates]} continue
        set old [$inst getMaster]
        set worst [sta::worst_slack_cmd max]
        set total [sta::total_negative_slack_cmd max]
        set floor [hold_floor]
        set best ""
        set best_total [expr {$total + 1e-14}]
        foreach new $candidates {
            $inst swapMaster [[ord::get_db] findMaster $new]
            set trial [sta::total_negative_slack_cmd max]
            if {$trial > $best_total && [sta::worst_slack_cmd max] >= $worst - 1e-14 && [sta::worst_slack_cmd min] >= $floor} {
                set best $new
                set best_total $trial
            }
        }
        if {$best eq ""} {
            $inst swapMaster $old
        } else {
            $inst swapMaster [[ord::get_db] findMaster $best]
            incr swapped
        }
    }
    return $swapped
}

foreach filter {buffer_for faster_flavour stronger} {
    for {set pass 1} {$pass <= $eco_passes} {incr pass} {
        set swapped [swap_pass $filter]
        report_slack "$filter pass $pass, $swapped swapped"
        if {!$swapped || [sta::worst_slack_cmd max] >= 0.0} break
    }
}
skew_report_band "after the swaps" $registers

# Changed cells
# A cell that only changed its threshold flavour keeps its footprint, place and wires.
set footprint {}
set flavours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $cells_before $name]} {
        lappend footprint $inst
        continue
    }
    set old [lindex [dict get $cells_before $name] 0]
    if {$old eq $master} continue
    if {[regsub {_S?L$} $old {}] eq [regsub {_S?L$} $master {}]} {
        incr flavours
    } else {
        lappend footprint $inst
    }
}
puts "closing ECO: [llength $footprint] new or resized cells, $flavours flavour swaps ($band_swaps in the clock tree), $band_cells clock delay cells"

# Only new and resized cells move
set locked {}
set free [dict create {*}[concat {*}[lmap inst $footprint { list [$inst getName] 1 }]]]
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# Nets on the new and resized cells lose their wires
set rerouted 0
foreach inst $footprint {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
}
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/route_eco_congestion.rpt
report_slack "after the closing ECO, before its route"
if {![route_each_stage]} {
    defer_route route_eco route_repair
    exit
}

# Nets without wires: the changed ones are routed, and the others get the wiring of the base DEF
set moved [dict create {*}[concat {*}[lmap inst $footprint { list [$inst getName] 1 }]]]
set route {}
set restore {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {[dict exists $moved [[$iterm getInst] getName]]} {
            set changed 1
        }
    }
    if {$changed} {
        lappend route $name
    } else {
        lappend restore $name
    }
}
puts "closing ECO: $rerouted wires removed, [llength $route] changed nets to route, [llength $restore] unchanged nets to restore"
set file [open $build/route_eco_restore.txt w]
foreach name $restore {
    puts $file $name
}
close $file

# The held route runs in a session of its own from the DEF. Without nets to route, the database is
# the stage's result.
file delete $build/route_eco_patch.def
if {[llength $route] || [llength $restore]} {
    write_guides $build/route_eco_patch.guide
    write_def $build/route_eco_patch.def
} else {
    # No wire changed, so route repair's extraction still holds for the trim stage
    save_stage route_eco
    file copy -force $build/route_repair.spef $build/route_eco.spef
}
