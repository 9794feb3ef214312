# Fix stage on the band stage's routed database: slew at the loads of nets over their limit, hold
# to a margin, and the nets of a listed routing marker routed again. The changed nets are routed in
# a session of their own with the nets far from them held, and threshold swaps to setup and hold
# margins for sign-off's extraction follow on the new extraction.

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
load_stage_corners route_band
set_propagated_clock [all_clocks]
# Placement estimates are set first, so that the nets of new cells are timed with a wire. The nets
# that the SPEF annotates keep its figures.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_band.spef
}
estimate_unwired
read_sdc $flow_dir/constraints/func.sdc
source [file join [file dirname [info script]] band.tcl]
source [file join [file dirname [info script]] fix.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set registers [trim_port_registers]
report_figures "after the band stage"
report_band "after the band stage"
report_parasitic_annotation

# Connectivity and wiring before the fix
write_def $build/route_fix_base.def
# Nets that earlier stages changed and left to this route have no wires, in the DEF either, so they
# are routed with the fix stage's own.
set unwired_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set unwired_before [$net getName] 1
    }
}
puts "fix: [dict size $unwired_before] nets without wires from earlier stages"
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
global_route -start_incremental

set changed [repair_slew]
report_figures "after the slew repair"

# Hold with delay cells, where the faster slews left it below the margin
# Where no stage has routed since the detailed route, the nets changed since then are timed on
# estimates, so hold takes the band stage's margin of 12 ps to leave room for the route.
set repair_below [expr {[route_each_stage] ? 0.0 : $hold_margin}]
set repair_margin [expr {[route_each_stage] ? $fix_hold_repair_margin : $hold_margin}]
lassign [figures] - - hold
if {$hold < $repair_below} {
    set names_before [dict create {*}[concat {*}[lmap inst [$block getInsts] { list [$inst getName] 1 }]]]
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_timing -hold -hold_margin $repair_margin -max_buffer_percent 0.1 -verbose
    set_dont_use [get_lib_cells $hold_delay_cells]
    set hold_cells 0
    foreach inst [$block getInsts] {
        if {![dict exists $names_before [$inst getName]]} {
            lappend changed $inst
            incr hold_cells
        }
    }
    puts "fix: $hold_cells hold cells"
    report_figures "after hold repair"
}
report_band "after the fix"

# Listed nets: a net that sign-off's routing check marked is routed again from its guides
set listed {}
set channel [open $fix_nets_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set net [$block findNet $line]
    if {$net eq "NULL"} {
        error "$fix_nets_file names $line, which the design does not have"
    }
    lappend listed $line
}
close $channel

if {![llength $changed] && ![llength $listed] && ![dict size $unwired_before]} {
    # Without a wire to change, the band stage's database and extraction go to the swaps
    save_stage route_fix
    file copy -force $build/route_band.spef $build/route_fix.spef
    file mtime $build/route_fix.spef [clock seconds]
    file delete $build/route_fix_patch.def
    exit
}

# Only the new and resized cells move
set locked {}
set free [dict create {*}[concat {*}[lmap inst $changed { list [$inst getName] 1 }]]]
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
check_buffers
global_connect

# Nets of the changed cells and the listed nets lose their wires
set rerouted 0
set unwire {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        lappend unwire [$iterm getNet]
    }
}
foreach name $listed {
    lappend unwire [$block findNet $name]
}
foreach net $unwire {
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental -allow_congestion -resistance_aware -congestion_report_file $build/route_fix_congestion.rpt
report_figures "after the fix, before its route"

# Nets without wires: the changed and listed ones are routed, and the others get the wiring of the
# DEF written before the fix
set moved $free
set forced [dict create {*}[concat {*}[lmap name $listed { list $name 1 }]]]
set route {}
set restore {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    set net_changed [expr {[dict exists $forced $name] || [dict exists $unwired_before $name] || ![dict exists $pins_before $name]
        || [dict get $pins_before $name] ne [net_pins $net]}]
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
puts "fix: [llength $changed] cells changed, [llength $listed] listed nets, $rerouted wires removed, [llength $route] nets to route, [llength $restore] unchanged nets to restore"
set file [open $build/route_fix_restore.txt w]
foreach name $restore {
    puts $file $name
}
close $file
file delete $build/route_fix_patch.def
write_guides $build/route_fix_patch.guide
write_def $build/route_fix_patch.def
