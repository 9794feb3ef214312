# Holds a placed database and the flow's settings to the floorplan and scan targets.
# Usage: FLOW_DESIGN=placed.odb FLOW_FLOORPLAN=floorplan.odb openroad -exit check_floorplan.tcl

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

proc pass {message} {
    puts "pass: $message"
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Inputs
foreach variable {FLOW_DESIGN FLOW_FLOORPLAN} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        puts "FAIL: input $variable is missing or unreadable"
        exit 1
    }
}
if {[catch {source $flow_dir/settings.tcl} message]} {
    puts "FAIL: settings.tcl does not parse: $message"
    exit 1
}
foreach name {core_utilization aspect_ratio macro_halo rob_channel rob_gap rob_east_margin scan_chains min_routing_layer max_routing_layer} {
    if {![info exists $name]} {
        puts "FAIL: settings.tcl does not set $name"
        exit 1
    }
}
if {[catch {read_db $::env(FLOW_DESIGN)} message] || [ord::get_db_block] eq "NULL"} {
    puts "FAIL: $::env(FLOW_DESIGN) does not load: $message"
    exit 1
}
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(FLOW_FLOORPLAN)} message] || [[$floorplan_db getChip] getBlock] eq "NULL"} {
    puts "FAIL: $::env(FLOW_FLOORPLAN) does not load: $message"
    exit 1
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# Settings
if {abs($core_utilization - 0.53) > 1e-6} { fail "settings: core_utilization $core_utilization, target 0.53" }
if {abs($aspect_ratio - 1.4) > 1e-6} { fail "settings: aspect_ratio $aspect_ratio, target 1.4" }
if {$scan_chains != 16} { fail "settings: scan_chains $scan_chains, target 16" }
if {$min_routing_layer ne "M2" || $max_routing_layer ne "M7"} {
    fail "settings: signal layers $min_routing_layer to $max_routing_layer, target M2 to M7"
}
if {$macro_halo <= 0} { fail "settings: macro_halo $macro_halo" }

# Utilisation at floorplan
set floorplan_block [[$floorplan_db getChip] getBlock]
set area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$floorplan_block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set utilization [expr {$area / $row_area}]
if {abs($utilization - 0.53) > 0.005} {
    fail [format "utilisation at floorplan %.4f, target 0.53" $utilization]
} else {
    pass [format "utilisation at floorplan %.4f" $utilization]
}

# Outline
set ratio [expr {$die_x1 / $die_y1}]
if {abs($ratio - 1.4) > 0.01} {
    fail [format "die %.3f x %.3f um has aspect %.4f, target 1.4 with long sides north and south" $die_x1 $die_y1 $ratio]
} else {
    pass [format "die %.3f x %.3f um, aspect %.4f" $die_x1 $die_y1 $ratio]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getPlacementStatus]]
    }
}
set expected {fakeregfile_128x64 8 fakeram_256x64 2 fakeram7_128x64 1 fakeram7_64x256 2}
dict for {master count} $expected {
    set found [llength [dict keys [dict filter $macros script {name data} { expr {[lindex $data 0] eq $master} }]]]
    if {$found != $count} { fail "$count instances of $master expected, $found found" }
}
proc macro_list {master} {
    global macros
    set found {}
    foreach name [lsort -dictionary [dict keys $macros]] {
        if {[lindex [dict get $macros $name] 0] eq $master} { lappend found $name }
    }
    return $found
}
dict for {name data} $macros {
    lassign $data master orient x0 y0 x1 y1 status
    if {$status ni {FIRM LOCKED COVER}} { fail "macro $name is $status, not fixed" }
    if {$x0 < $core_x0 - 1e-3 || $y0 < $core_y0 - 1e-3 || $x1 > $core_x1 + 1e-3 || $y1 > $core_y1 + 1e-3} {
        fail "macro $name lies outside the core"
    }
    dict for {other other_data} $macros {
        if {$other eq $name} continue
        lassign $other_data - - ox0 oy0 ox1 oy1
        if {$x0 - $macro_halo < $ox1 && $ox0 < $x1 + $macro_halo && $y0 - $macro_halo < $oy1 && $oy0 < $y1 + $macro_halo} {
            fail "macro $name and $other are closer than the halo"
        }
    }
}

# Facing pairs: the first is mirrored, pins east into the channel, the second unmirrored, pins west
proc check_pair {left right channel} {
    global macros
    lassign [dict get $macros $left] - left_orient - - left_x1
    lassign [dict get $macros $right] - right_orient right_x0
    if {$left_orient ne "MY" || $right_orient ne "R0"} {
        fail "$left and $right are $left_orient and $right_orient, not a facing pair (MY, R0)"
    }
    set gap [expr {$right_x0 - $left_x1}]
    if {$channel ne "" && abs($gap - $channel) > 1.0} {
        fail [format "channel between $left and $right is %.2f um, target %.1f" $gap $channel]
    }
    return $gap
}
set rob [macro_list fakeregfile_128x64]
set rob_pairs {}
foreach {left right} $rob {
    set gap [check_pair $left $right $rob_channel]
    lassign [dict get $macros $left] - - x0 y0
    lassign [dict get $macros $right] - - - ry0 x1
    if {abs($y0 - $core_y0) > 0.1 || abs($ry0 - $core_y0) > 0.1} {
        fail "reorder-buffer pair $left, $right is not flush with the south edge"
    }
    lappend rob_pairs [list $x0 $x1]
}
if {[llength $rob_pairs] != 4} {
    fail "[llength $rob_pairs] reorder-buffer pairs found, expected 4"
}

# Reorder-buffer row: pairs back to back at the halo, the row ending short of the east edge
foreach {prior} [lrange $rob_pairs 0 end-1] {next} [lrange $rob_pairs 1 end] {
    set gap [expr {[lindex $next 0] - [lindex $prior 1]}]
    if {abs($gap - $rob_gap) > 0.5} {
        fail [format "reorder-buffer pairs stand %.2f um apart, target %.1f" $gap $rob_gap]
    }
}
set rob_end [lindex $rob_pairs end 1]
if {abs($core_x1 - $rob_end - $rob_east_margin) > 0.5} {
    fail [format "reorder-buffer row ends %.2f um from the east core edge, target %.1f" [expr {$core_x1 - $rob_end}] $rob_east_margin]
}
pass [format "reorder buffer: %d facing pairs on the south edge, %.1f to %.1f um" [llength $rob_pairs] [lindex $rob_pairs 0 0] $rob_end]
set region [macro_list fakeram7_64x256]
check_pair {*}$region ""
foreach name $region {
    lassign [dict get $macros $name] - - x0 y0 x1 y1
    if {abs($y1 - $core_y1) > 0.1} { fail "region macro $name is not flush with the north edge" }
    if {$x1 > ($core_x0 + $core_x1) / 2 + 0.1} { fail "region macro $name is not west of centre" }
}
set ring [macro_list fakeram_256x64]
check_pair {*}$ring ""
lassign [dict get $macros [lindex $region 0]] - - - region_y0 channel_x0
lassign [dict get $macros [lindex $region 1]] - - channel_x1
foreach name [macro_list fakeram7_128x64] {
    lassign [dict get $macros $name] - orient x0 - x1 y1
    if {$orient ne "R0"} { fail "context macro $name is not R0 (pins west)" }
    if {$x0 < $channel_x1 && $channel_x0 < $x1 && $y1 < $region_y0} {
        fail "context macro $name stands in the mouth of the region channel"
    }
}
pass "macro orientations and edges checked"

# Keep-outs: no row and no standard cell inside a macro halo
set intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rx0 [um [$box xMin]]; set ry0 [um [$box yMin]]; set rx1 [um [$box xMax]]; set ry1 [um [$box yMax]]
    dict for {name data} $macros {
        lassign $data - - x0 y0 x1 y1
        if {$rx0 < $x1 + $macro_halo - 0.06 && $x0 - $macro_halo + 0.06 < $rx1 && $ry0 < $y1 + $macro_halo - 0.3 && $y0 - $macro_halo + 0.3 < $ry1} {
            incr intrusions
        }
    }
}
if {$intrusions} { fail "$intrusions rows enter a macro halo" } else { pass "no row enters a macro halo" }

# Pin sides
proc pin_centre {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return {} }
    set box [$term getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]]
}
proc side_of {x y} {
    global die_x1 die_y1
    if {$x < 0.5} { return west }
    if {$x > $die_x1 - 0.5} { return east }
    if {$y < 0.5} { return south }
    if {$y > $die_y1 - 0.5} { return north }
    return inside
}
set lowest_cap $die_y1
set highest_cap 0.0
set lowest_db $die_y1
set first_rob_x [lindex $rob_pairs 0 0]
set pin_failures 0
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    set centre [pin_centre $name]
    if {![llength $centre] || [$term getFirstPinPlacementStatus] eq "NONE"} {
        fail "port $name is not placed"
        incr pin_failures
        continue
    }
    lassign $centre x y layer
    set side [side_of $x $y]
    set layer_name [$layer getName]
    if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] > 7} {
        fail "port $name is on $layer_name, outside M2 to M7"
        incr pin_failures
    }
    set wanted ""
    set where 1
    switch -glob $name {
        cmd_* { set wanted west; set where [expr {$y >= $die_y1 / 3.0}] }
        rdreq_* { set wanted south; set where [expr {$x < $first_rob_x}] }
        cpl_data* {
            set wanted south
            regexp {\[([0-9]+)\]} $name -> bit
            lassign [lindex $rob_pairs [expr {$bit / 128}]] px0 px1
            set where [expr {$x >= $px0 && $x <= $px1}]
        }
        cpl_* { set wanted south }
        cap_* { set wanted east; set lowest_cap [expr {min($lowest_cap, $y)}]; set highest_cap [expr {max($highest_cap, $y)}] }
        db_* { set wanted east; set lowest_db [expr {min($lowest_db, $y)}] }
        clk - rst_n - scan_* - test_mode { set wanted north }
        default { set wanted "any" }
    }
    if {$wanted eq "any"} {
        fail "port $name belongs to no interface of the floorplan"
        incr pin_failures
    } elseif {$side ne $wanted || !$where} {
        fail [format "port $name at (%.2f, %.2f) is on the $side side, wanted $wanted%s" $x $y \
            [expr {$where ? "" : " in its segment"}]]
        incr pin_failures
    }
    if {$side eq "west" && $y < $die_y1 / 3.0} {
        fail "port $name is in the lower third of the west edge, which stays free"
        incr pin_failures
    }
}
if {$lowest_db < $highest_cap} {
    fail "doorbell pins are not north of the capsule pins"
    incr pin_failures
}
if {!$pin_failures} { pass "every port on its side and segment" }

# Scan chains: scan_in[i] through SI and QN to scan_out[i]
proc net_of_port {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} { return NULL }
    return [$term getNet]
}
proc si_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}
# Nets reached from a net through buffers, the net itself first
proc through_buffers {net} {
    set reached {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || $net in $reached} continue
        lappend reached $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $reached
}

# Reset synchroniser first stage: the scan flop whose D comes from rst_n through buffers only
proc first_stages {} {
    set found {}
    set nets [list [net_of_port rst_n]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal]} { lappend nets [$out getNet] }
                }
            }
        }
    }
    return $found
}
set sync_first [first_stages]
if {[llength $sync_first] != 1} { fail "[llength $sync_first] synchroniser first stages found, expected 1" }
set on_chain {}
for {set chain 0} {$chain < 16} {incr chain} {
    set net [net_of_port "scan_in\[$chain\]"]
    set out_net [net_of_port "scan_out\[$chain\]"]
    if {$net eq "NULL" || $out_net eq "NULL"} {
        fail "scan_in\[$chain\] or scan_out\[$chain\] is not connected"
        continue
    }
    set length 0
    set last ""
    while {1} {
        set reached [through_buffers $net]
        set loads {}
        foreach reached_net $reached {
            lappend loads {*}[si_loads $reached_net]
        }
        if {![llength $loads]} break
        if {[llength $loads] > 1} {
            fail "chain $chain forks after $length flops"
            break
        }
        set inst [lindex $loads 0]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set on_chain [$inst getName] $chain
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    set reaches [expr {$net ne "NULL" && $out_net in [through_buffers $net]}]
    if {!$reaches} {
        fail "chain $chain ($length flops) does not end on scan_out\[$chain\]"
    }
    if {$last ne "" && $last in $sync_first} {
        fail "chain $chain ends on the synchroniser first stage [$last getName]"
    }
}
set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $on_chain [$inst getName]]} { incr off_chain }
    }
    if {[regexp {^(DFFHQN|DFFHQx|DFFASRHQN|DFFLQ)} [[$inst getMaster] getName]]} {
        fail "flop [$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
    }
}
foreach inst $sync_first {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst || ![$iterm isInputSignal]} continue
        if {![string match SDFH* [[$load getMaster] getName]] && ![regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            fail "synchroniser first stage [$inst getName] feeds [$load getName], not only the next flop"
        }
    }
}
if {$off_chain} {
    fail "$off_chain of $scan_flops scan flops are on no chain"
} else {
    pass "16 chains hold all $scan_flops scan flops"
}

# Clock gates: SE on scan_en, through buffers only
set scan_en_nets [through_buffers [net_of_port scan_en]]
set gates 0
set loose 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    if {[[$inst findITerm SE] getNet] ni $scan_en_nets} {
        incr loose
        if {$loose <= 10} { fail "clock gate [$inst getName] has SE off scan_en" }
    }
}
if {!$gates} {
    fail "no clock gate found"
} elseif {!$loose} {
    pass "SE of all $gates clock gates on scan_en"
} else {
    fail "$loose of $gates clock gates have SE off scan_en"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures"
    exit 1
}
puts "check_floorplan: all targets met"
