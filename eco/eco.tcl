# ECO revision on the routed base: read-request pins to the west edge, completion and read-request budgets at 550 and 500 ps

source [file join [file dirname [info script]] .. flow scripts setup.tcl]
source $flow_dir/scripts/corners.tcl
set eco_dir [file normalize [file dirname [info script]]]
set base_odb [file normalize $::env(ECO_BASE)]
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
remove_fillers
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
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set changed {}
foreach row $moved {
    lassign $row name side layer_name along
    set net [[$block findBTerm $name] getNet]
    set buffers [lmap iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "CORE"} { $iterm getInst } else { continue }
    }]
    if {[llength $buffers] != 1 || ![string match BUF* [[[lindex $buffers 0] getMaster] getName]]} {
        error "port $name has no single port buffer"
    }
    set buffer [lindex $buffers 0]
    set y [expr {[$core yMin] + int((round($along * $dbu) - [$core yMin]) / $row_height) * $row_height}]
    $buffer setLocation [$core xMin] $y
    lappend changed [$buffer getName]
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

# Repair on placement parasitics
# The base's global routes no longer reach the moved buffers, so they cannot serve as estimates.
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement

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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_iterations $repair_iterations -verbose

# The completion interface keeps its minimum budgets and its wires, so its hold paths are the base's
# and stay as they are. Delay cells sized on estimates cost far more setup at SS once routed: on
# the database of run r11, hold repair of those paths left 257 completion inputs short by up to
# 125 ps at 550 ps.
set_false_path -hold -from [get_ports -filter "direction == input" $completion]
set_false_path -hold -to [get_ports -filter "direction == output" $completion]

# Hold buffers are capped at 1% of the cells, a third of what the revision may disturb. Reaching the
# cap (RSZ-0060) keeps the buffers already inserted.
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
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
set changed [lsort -unique $changed]
puts "Changed cells: [llength $changed]"

# Only the changed cells move in legalization
set status {}
set free [dict create {*}[concat {*}[lmap name $changed { list $name 1 }]]]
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

# Wires of every net on a changed cell or a moved pin are routed again
set rerouted {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
foreach row $moved {
    set net [[$block findBTerm [lindex $row 0]] getNet]
    dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Rerouted nets: [dict size $rerouted]"
global_route -end_incremental -resistance_aware -congestion_report_file $build/global_route_incremental.rpt

# Detailed routing
detailed_route_change $build/detail_route_drc.rpt
save_stage detail_route

# Fill, then the final database, DEF and netlist
set fill_masters {}
foreach flavour {L SL} {
    foreach cell $fill_cells {
        lappend fill_masters ${cell}_$flavour
    }
}
filler_placement $fill_masters
check_placement
global_connect

save_stage final
write_def $build/final.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_L] $build/final.v
