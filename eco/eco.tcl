# ECO revision on the routed base: read-request pins to the west edge, completion and read-request budgets at 550 and 500 ps

source [file join [file dirname [info script]] .. flow scripts setup.tcl]
source $flow_dir/scripts/corners.tcl
set eco_dir [file normalize [file dirname [info script]]]
set base_odb [file normalize $::env(ECO_BASE)]
set base_spef [file normalize $::env(ECO_BASE_SPEF)]
file mkdir $build

# Libraries, SS for setup and FF for hold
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

# Base database and the revision's constraints
read_db $base_odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $eco_dir/constraints/func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use_cells
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Fill out, routing state kept
# The incremental route takes the wires off every net whose cells were touched, trial resizes that
# repair undid included, so the unchanged ones get their wiring back from this DEF.
remove_fillers
write_def $build/route_eco_base.def
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}
global_route -start_incremental

# Read-request rows of the revision's pin order
set pin_order_file flow/pins/quinault_sqp_eco.pins
set file [open [file join $flow_dir .. $pin_order_file]]
set moved {}
set other_rows 0
set other_differs {}
foreach line [split [read $file] \n] {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} continue
    lassign $fields name side layer_name along
    if {[string match rdreq_* $name]} {
        lappend moved [list $name $side $layer_name $along]
        continue
    }
    # The other rows must already be the base's pins. They are compared, never placed.
    incr other_rows
    set term [$block findBTerm $name]
    if {$term eq "NULL"} {
        error "$pin_order_file: the base has no port $name"
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set centre [expr {$side in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0}]
    if {abs($centre / $dbu - $along) > 0.001} {
        lappend other_differs $name
    }
}
close $file
set read_request [lmap term [$block getBTerms] {
    if {[string match rdreq_* [$term getName]]} { $term getName } else { continue }
}]
if {[llength $moved] != [llength $read_request] || [llength $moved] != 80} {
    error "$pin_order_file has [llength $moved] read-request rows, the design [llength $read_request] ports, and the revision moves 80"
}

# A base on the fixed outline of the settings has every other pin where the pin order puts it. An
# older base (run r11) has another outline, so its differences are reported and the pins kept.
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set outline [list [expr {$core_sites * [$site getWidth] + 2 * round($core_margin * $dbu)}] \
    [expr {$core_rows * [$site getHeight] + 2 * round($core_margin * $dbu)}]]
set base_outline [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
puts "Pins: $other_rows other rows, [llength $other_differs] of them away from the base's pin\
    [lrange $other_differs 0 4]; die [lmap value $base_outline { expr {$value / double($dbu)} }] um,\
    the settings' outline [lmap value $outline { expr {$value / double($dbu)} }] um"
if {[llength $other_differs] && $base_outline eq $outline} {
    error "$pin_order_file differs from the base's pins on the fixed outline, such as [lindex $other_differs 0]"
}

# Pins to the lower third of the west edge, as the base's pin script draws them
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set pin_length 0.240
set pin_width 0.024
foreach row $moved {
    lassign $row name side layer_name along
    if {$side ne "west" || $along > $die_height / 3.0} {
        error "$name is at $side $along, not in the lower third of the west edge (die height $die_height um)"
    }
    place_pin -pin_name $name -layer $layer_name -location [list [expr {$pin_length / 2}] $along] \
        -pin_size [list $pin_length $pin_width] -placed_status
}

# Port buffers beside their new pins, on the first sites of the pin's row
# Hold repair can put a delay cell between a pin and its buffer (rdreq_ready on the base of run r25),
# so the delay cells up to the buffer move with it.
proc single_cell {net inst} {
    set cells [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [$iterm getInst] ne $inst} { $iterm getInst } else { continue }
    }]
    expr {[llength $cells] == 1 ? [lindex $cells 0] : "NULL"}
}
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set changed {}
foreach row $moved {
    lassign $row name side layer_name along
    set term [$block findBTerm $name]
    set cell [single_cell [$term getNet] NULL]
    set chain {}
    while {$cell ne "NULL" && [string match HB* [[$cell getMaster] getName]]} {
        lappend chain $cell
        set far [lmap iterm [$cell getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] ne [$term getIoType]} { $iterm getNet } else { continue }
        }]
        set cell [expr {[llength $far] == 1 && [lindex $far 0] ne "NULL" ? [single_cell [lindex $far 0] $cell] : "NULL"}]
    }
    if {$cell eq "NULL" || ![string match BUF* [[$cell getMaster] getName]]} {
        error "port $name has no single port buffer"
    }
    set y [expr {[$core yMin] + int((round($along * $dbu) - [$core yMin]) / $row_height) * $row_height}]
    foreach inst [concat $chain [list $cell]] {
        $inst setLocation [$core xMin] $y
        lappend changed [$inst getName]
    }
    if {[llength $chain]} {
        puts "Port $name: [llength $chain] delay cells ahead of its buffer [$cell getName] move with it"
    }
}

# Cells that repair may change: the port cones of the two interfaces. Every other cell and net is
# dont_touch for this session only. The registers and clock gates at the ends of the cones stay
# free, since a hold buffer cannot go in front of a dont_touch pin, and dont_use keeps their sizes.
set completion {cpl_valid cpl_ready cpl_data[*] cpl_tag[*] cpl_last cpl_err}
set request {rdreq_valid rdreq_ready rdreq_addr[*] rdreq_len[*] rdreq_tag[*]}
set inputs [get_ports -filter "direction == input" [concat $completion $request]]
set outputs [get_ports -filter "direction == output" [concat $completion $request]]
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}
set cone {}
set ends {}
foreach cell [concat [get_fanout -from $inputs -flat -only_cells] [get_fanin -to $outputs -flat -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[dict exists $registers [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        dict set ends [$inst getName] 1
    } else {
        dict set cone [$inst getName] 1
    }
}
set touched {}
foreach inst [$block getInsts] {
    if {![dict exists $cone [$inst getName]] && ![dict exists $ends [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touched $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set open 0
    foreach iterm [$net getITerms] {
        if {[dict exists $cone [[$iterm getInst] getName]]} { set open 1; break }
    }
    if {!$open} {
        $net setDoNotTouch 1
        lappend touched $net
    }
}
puts "Repair: [dict size $cone] cells in the port cones, [dict size $ends] registers and gates at their ends,\
    [llength $touched] cells and nets held"

# Repair on the base's parasitics
# Placement estimates go first, so that new nets are timed with a wire. The base's extracted
# parasitics then serve every net but those of the moved pins and cells, whose wires no longer fit
# them. Repaired on estimates alone, the completion inputs of run r25's base read 81.6 ps short at
# SS on its extracted wires.
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set stale {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set stale [string map {\\ {}} [[$iterm getNet] getName]] 1
        }
    }
}
foreach row $moved {
    dict set stale [string map {\\ {}} [[[$block findBTerm [lindex $row 0]] getNet] getName]] 1
}
set in [open $base_spef]
set out [open $build/eco_base.spef w]
set section ""
set dropped {}
set skip 0
while {[gets $in line] >= 0} {
    if {[string index $line 0] eq "*"} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            *NAME_MAP { set section names }
            *D_NET {
                set section nets
                set skip [dict exists $dropped [lindex $fields 1]]
            }
            *END {
                if {$skip} {
                    set skip 0
                    continue
                }
            }
            default {
                if {$section eq "names" && [dict exists $stale [string map {\\ {}} [lindex $fields 1]]]} {
                    dict set dropped [lindex $fields 0] 1
                }
            }
        }
    }
    if {!$skip} {
        puts $out $line
    }
}
close $in
close $out
puts "Parasitics: [dict size $dropped] of the base's nets left to estimates"
foreach corner {SS FF} {
    read_spef -corner $corner $build/eco_base.spef
}

# The constraints are read again on these parasitics, since the port budgets count from the register
# that the SDC picks at the mean clock arrival, on the timing present when it is read.
read_sdc $eco_dir/constraints/func.sdc

# Repair sees the two interfaces' paths alone. Every other endpoint is set false for this session,
# since the base's own misses would otherwise hold the repair on cells that it may not change.
set own {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] $outputs] {
    dict set own $pin 1
}
set others [lmap pin [concat [all_registers -data_pins] [get_pins -quiet */ENA] [all_outputs]] {
    if {[dict exists $own $pin]} continue
    set pin
}]
set_false_path -to $others
puts "Repair: [dict size $own] endpoints of the interfaces timed, [llength $others] others set false"
report_slack "before repair"
repair_design
# Buffer removal merges nets, which the incremental router cannot follow on routes read back from
# guides (GRT-0703 at the first move on the base of run r25).
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -skip_buffer_removal -verbose

# Hold of both interfaces is timed and repaired, since their minimum budgets stay the base's and
# sign-off times them. Setup repair turns hold buffers on the completion paths into buffers of the
# same width (344 on run r25's base, review Z14), which the completion inputs' setup at 550 ps needs:
# with the delay cells held, those inputs stayed at -51.2 ps at SS on run r27's base. Hold repair
# then puts back what hold needs. Its buffers are capped at 1% of the cells, a third of what the
# revision may disturb, and reaching the cap (RSZ-0060) keeps the buffers already inserted.
report_slack "after setup repair"
unset_dont_use [get_lib_cells $hold_delay_cells]
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1 -verbose} message]} {
    puts "hold repair stopped: $message"
}
set_dont_use [get_lib_cells $hold_delay_cells]
report_slack "after repair"

foreach item $touched {
    $item setDoNotTouch 0
}

# Changed cells: moved buffers, and whatever repair added or resized
# A cell that only changed its threshold flavour keeps its footprint, place and wires.
set footprint $changed
set flavours 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
        lappend changed $name
        lappend footprint $name
    } elseif {[dict get $before $name] ne $master} {
        lappend changed $name
        if {[regsub {_S?L$} [dict get $before $name] {}] eq [regsub {_S?L$} $master {}]} {
            incr flavours
        } else {
            lappend footprint $name
        }
    }
}
set changed [lsort -unique $changed]
set footprint [lsort -unique $footprint]
puts "Changed cells: [llength $changed], [llength $footprint] of them new, moved or resized, $flavours flavour swaps"

# Only new, moved and resized cells move in legalization
set status {}
set free [dict create {*}[concat {*}[lmap name $footprint { list $name 1 }]]]
foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend status $inst
    }
}
detailed_placement
foreach inst $status {
    $inst setPlacementStatus PLACED
}
check_placement

global_connect

# Wires of every net on a new, moved or resized cell or a moved pin are routed again
set rerouted {}
foreach name $footprint {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
foreach row $moved {
    set net [[$block findBTerm [lindex $row 0]] getNet]
    dict set rerouted [$net getName] $net
}

# So is every net with M1 or M2 wiring over such a cell, or within 0.1 um of it. The route holds
# all other nets as they are, and such a wire would keep the router from the cell's pins.
set reach [expr {round(0.1 * $dbu)}]
set bin [expr {5 * $dbu}]
set cell_bins [dict create]
foreach name $footprint {
    set box [[$block findInst $name] getBBox]
    set cell [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    for {set x [expr {[lindex $cell 0] / $bin}]} {$x <= [lindex $cell 2] / $bin} {incr x} {
        for {set y [expr {[lindex $cell 1] / $bin}]} {$y <= [lindex $cell 3] / $bin} {incr y} {
            dict lappend cell_bins $x,$y $cell
        }
    }
}
proc cells_near {x1 y1 x2 y2} {
    global bin cell_bins
    set cells {}
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
        for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
            if {[dict exists $cell_bins $x,$y]} {
                lappend cells {*}[dict get $cell_bins $x,$y]
            }
        }
    }
    return $cells
}
proc overlaps {cells x1 y1 x2 y2} {
    foreach cell $cells {
        lassign $cell left bottom right top
        if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
            return 1
        }
    }
    return 0
}
proc low_wire_over {net cells} {
    set wire [$net getWire]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path_start 1
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set path_start 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            # the first point of a path starts it and has no shape
            if {$path_start} {
                set path_start 0
                continue
            }
            set shape [$wire getShape [$decoder getJunctionId]]
            if {[[$shape getTechLayer] getName] ni {M1 M2}} continue
            set box [$shape getBox]
            if {[overlaps $cells [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                return 1
            }
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
            lassign [[$wire getShape [$decoder getJunctionId]] getViaXY] x y
            if {[overlaps $cells $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
                return 1
            }
        }
    }
}
set crossing 0
set margin [expr {2 * $dbu}]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
        }
    }
    if {![llength $xs]} continue
    set cells [cells_near [expr {max(0, [tcl::mathfunc::min {*}$xs] - $margin)}] [expr {max(0, [tcl::mathfunc::min {*}$ys] - $margin)}] \
        [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    if {[llength $cells] && [low_wire_over $net $cells]} {
        dict set rerouted [$net getName] $net
        incr crossing
    }
}

dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Rerouted nets: [dict size $rerouted], $crossing of them for wiring over a new, moved or resized cell"
global_route -end_incremental -resistance_aware -congestion_report_file $build/global_route_incremental.rpt

# Nets without wires: the changed ones are routed, and the others get the wiring of the base DEF
set route {}
set restore {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set name [$net getName]
    if {[dict exists $rerouted $name] || ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        lappend route $name
    } else {
        lappend restore $name
    }
}
puts "ECO route: [llength $route] changed nets to route, [llength $restore] unchanged nets to restore"
set file [open $build/route_eco_restore.txt w]
foreach name $restore {
    puts $file $name
}
close $file

# The changed nets are routed in a session of their own from this DEF, and the final
# database is read from the spliced result.
write_guides $build/route_eco_patch.guide
write_def $build/route_eco_patch.def
