# Repair on the routed database: extracted parasitics, setup and hold repair, incremental route

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
load_stage_corners detail_route
set_propagated_clock [all_clocks]

# Parasitics of the detailed route
# They are extracted by the detailed-route stage after it has saved its database. Extraction here
# would rewrite the stored wires in path order, and the detailed route below then fails on the
# nets that it keeps. Wire resistance and capacitance do not change between the corners here, so
# one extraction serves both.
foreach corner {SS FF} {
    read_spef -corner $corner $build/detail_route.spef
}
read_sdc $flow_dir/constraints/func.sdc
report_slack "after detailed route"

# Connectivity before the repair
set block [ord::get_db_block]
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
set wired_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Setup repair only resizes here. Its buffering moves build buffer trees from the stored guides,
# which a detailed route no longer matches (RSZ-0074 on a small routed design, and crashes with
# pin swaps and rebuffering; review row U3).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# The incremental route opens before the repair. On a routed database the resizer reports every
# net that it changes to the global router, which crashes in addDirtyNet unless an incremental
# route is already open.
global_route -start_incremental
useful_skew
skew_advance
report_slack "after useful skew, before the new nets are routed"
repair_timing -setup -sequence sizeup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose
unset_dont_use [get_lib_cells $hold_delay_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_delay_cells]

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires and are routed again
# The resizer has already removed the wire of every net that it touched on the routed database,
# including nets of moves that it undid, so those are routed again as well.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set inst_name [$inst getName]
            if {![dict exists $cells_before $inst_name] || [dict get $cells_before $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $wired_before $name] && [$net getWire] eq "NULL"} {
        incr rerouted
    }
}
puts "route repair: $rerouted nets changed"
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/route_repair_congestion.rpt
if {![route_each_stage]} {
    defer_route route_repair detail_route
    exit
}

# Every net is routed again from its guides
# With the unchanged nets' wires kept, the router never left its normal iterations for its guide and
# stubborn tile passes, and stalled at 193 violations for 60 iterations in run r31. The route then
# starts from the guides alone, as in the detailed-route stage, at the cost of about 40 minutes more.
set unwired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unwired
    }
}
puts "route repair: wires of $unwired more nets removed"
detailed_route_change $build/route_repair_drc.rpt

# The router returns normally with violations left, and the closing ECO's route, which stops on any,
# would only meet them there (193 in run r31). The database is kept under another name to study.
if {[file size $build/route_repair_drc.rpt] > 0} {
    write_db $build/route_repair_failed.odb
    error "route repair left router violations, listed in $build/route_repair_drc.rpt"
}
check_placement
global_connect

# The database is saved before extraction, which rewrites the stored wires in path order; a later
# detailed route on them (the ECO script's) would fail its connectivity check.
save_stage route_repair

# Timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/route_repair.spef
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_repair.spef
}
report_slack "after route repair"
