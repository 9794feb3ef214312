# Clock tree: one register tree with the gates as its sinks, early branches delayed, macros on its leaves

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage detail_place
set_dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]

# Root gates by the clock pin
# Each unit's root gate is moved under the clock pin, so that it is fed from the top of the tree.
# Its enable flop stays in the unit with its input cone (run r08 moved it too, and its inputs then
# crossed the die), and the flop-to-gate wire has most of a cycle.
set clock_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set root_gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_[a-z]+\.u_gate\.u_icg$} [$inst getName]]} {
        lappend root_gates [$inst getName]
    }
}
set root_gates [lsort $root_gates]
if {[llength $root_gates] == 0} {
    error "no root clock gate found"
}
set gate_pitch [expr {int(5.0 * $dbu)}]
set gate_y [expr {[$core yMax] - int(8.0 * $dbu)}]
set gate_x [expr {$clock_x - ([llength $root_gates] - 1) * $gate_pitch / 2}]
foreach name $root_gates {
    set gate [$block findInst $name]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED
    puts "root gate $name at the clock pin"
    incr gate_x $gate_pitch
}

# Leaf gates split by location
# Synthesis gives one gate to each enable, however far its registers lie apart. The tree below
# such a gate is built on its own, so its clock pin arrives hundreds of ps before its registers
# and its enable check fails. A gate whose sinks spread wider than the span is cloned, one copy
# for each group of nearby sinks, on the same CLK, ENA and SE nets. Deeper gates go first, so
# that their copies become sinks of the gate above.
set gate_split_count 64
set gate_split_span 120.0

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc split_groups {points} {
    global gate_split_count gate_split_span dbu
    set xs [lsort -integer [lmap point $points {lindex $point 1}]]
    set ys [lsort -integer [lmap point $points {lindex $point 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $points] <= $gate_split_count && $width + $height <= $gate_split_span * $dbu} {
        return [list $points]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]
}

proc gate_depth {inst} {
    global gate_depths
    set name [$inst getName]
    if {[dict exists $gate_depths $name]} {
        return [dict get $gate_depths $name]
    }
    set level 0
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
        foreach iterm [input_sinks $net] {
            if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set level [expr {max($level, [gate_depth [$iterm getInst]] + 1)}]
            }
        }
    }
    dict set gate_depths $name $level
    return $level
}

set gate_depths [dict create]
set leaf_gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $root_gates} {
        lappend leaf_gates [list [gate_depth $inst] $inst]
    }
}
set split_gates 0
set gate_copies 0
foreach entry [lsort -integer -index 0 $leaf_gates] {
    set gate [lindex $entry 1]
    set out [[$gate findITerm GCLK] getNet]
    if {$out eq "NULL"} continue
    set points {}
    foreach iterm [input_sinks $out] {
        lassign [[$iterm getInst] getLocation] x y
        lappend points [list $iterm $x $y]
    }
    if {[llength $points] == 0} continue
    set groups [split_groups $points]
    if {[llength $groups] < 2} continue
    incr split_gates
    set index 0
    foreach group $groups {
        set x [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
        set y [expr {[::tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
        if {$index == 0} {
            # The gate itself keeps the first group
            $gate setLocation $x $y
            incr index
            continue
        }
        set name "[$gate getName]_split$index"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set copy_net [odb::dbNet_create $block ${name}_gclk]
        [$copy findITerm GCLK] connect $copy_net
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr index
        incr gate_copies
    }
}
puts "clock gates split: $split_gates gates, $gate_copies copies"
detailed_placement

# Macro clock pins off the tree
# The builder would give the SRAMs a tree of their own, clocked apart from their input flops.
# They are hung on the register tree once it is built.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# Register tree
# Latency balancing across gate levels is left off (-no_insertion_delay), since the builder's
# delay chains reached 1 ns of insertion. The gated branches are balanced after the tree instead.
# A BUFx12f is the root of every net, which saves about 10 ps a gate level against a BUFx24.
# The builder's dummy loads are left out. On the ungated clock they and the buffers driving them
# took an estimated 0.9 mW of idle power in run r11, and a delay cell driving one was the slowest
# clock pin at TT (review row T5).
set_wire_rc -clock -layer $clock_wire_layer
configure_cts_characterization -max_slew $clock_max_slew
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter -repair_clock_nets -no_insertion_delay \
    -dont_use_dummy_load

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets -max_wire_length $clock_max_wire
detailed_placement
estimate_parasitics -placement

# Macros on the nearest ungated leaf
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc ungated {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            return 1
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# Each macro gets a buffer of its own at its clock pins, fed from the input net of the ungated leaf
# buffer nearest to it, so that the macro wire neither loads the leaf nor spans several macros.
set leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf* [$inst getName]] && [ungated [[$inst findITerm Y] getNet]]} {
        lappend leaves $inst
    }
}
if {[llength $leaves] == 0} {
    error "no ungated leaf buffer for the macros"
}
set macro_clock_pins [dict create]
foreach iterm $macro_pins {
    dict lappend macro_clock_pins [[$iterm getInst] getName] $iterm
}
set macro_buffers 0
dict for {macro_name iterms} $macro_clock_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $iterms]}]
    set y [expr {$sum_y / [llength $iterms]}]
    set best NULL
    set best_distance 1e18
    foreach inst $leaves {
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $inst
        }
    }
    incr macro_buffers
    set name clkbuf_macro_$macro_buffers
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] $name]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set macro_net [odb::dbNet_create $block ${name}_net]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    foreach iterm $iterms {
        $iterm connect $macro_net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "$macro_name clock beside [$best getName]"
}
detailed_placement
estimate_parasitics -placement

# Early branches delayed to a common arrival
# Each gate level costs about 110 ps, so registers behind fewer gates arrive early. Working down
# from the root at SS, a branch whose latest register is earlier than the target by more than the
# tolerance gets a chain of delay cells at its input, shared by siblings that want the same delay
# and ended by a buffer where there are several. Registers that share a net with a later branch
# get a chain of their own. Every pass is timed again, so that the next corrects the estimate.
# The delay cell falls under the platform's *xp* bar, which insert_buffer does not apply; it is
# the only cell with about 55 ps of delay in one site row.
proc clock_cell {inst} {
    regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_arrival {iterm} {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        set arrival [expr {$arrival + [dict get $::clock_macro_lead [$master getName]]}]
    }
    return $arrival
}

# Latest register arrival below a net
proc latest_below {net} {
    global latest
    set key [$net getId]
    if {[dict exists $latest $key]} {
        return [dict get $latest $key]
    }
    set worst -1e9
    foreach iterm [input_sinks $net] {
        set inst [$iterm getInst]
        if {[clock_cell $inst]} {
            set out [clock_output $inst]
            if {$out ne "NULL"} {
                set worst [expr {max($worst, [latest_below $out])}]
            }
        } else {
            set worst [expr {max($worst, [pin_arrival $iterm])}]
        }
    }
    dict set latest $key $worst
    return $worst
}

proc centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $iterms] / 1000.0}] [expr {$sum_y / [llength $iterms] / 1000.0}]
}

# New cell ahead of the load pins, returned by its input pin
proc clock_insert {cell net load_pins name} {
    insert_buffer -buffer_cell $cell -net [sta::find_net [$net getName]] \
        -load_pins [lmap iterm $load_pins {sta_pin $iterm}] -location [centre $load_pins] \
        -buffer_name $name -net_name ${name}_net
    [net_driver [[lindex $load_pins 0] getNet]] findITerm A
}

proc delay_chain {net load_pins count} {
    global clock_delay_cell clock_buffer delay_cells group_buffers
    if {[llength $load_pins] > 1} {
        incr group_buffers
        set load_pins [list [clock_insert $clock_buffer $net $load_pins clkgrp_$group_buffers]]
        incr count -1
    }
    for {set i 0} {$i < $count} {incr i} {
        incr delay_cells
        set load_pins [list [clock_insert $clock_delay_cell $net $load_pins clkdly_$delay_cells]]
    }
}

proc balance_net {net} {
    global clock_balance_target clock_balance_tolerance clock_delay_estimate clock_group_loads
    set registers {}
    set register_latest -1e9
    set wanted [dict create]
    foreach iterm [input_sinks $net] {
        set inst [$iterm getInst]
        if {[clock_cell $inst]} {
            set out [clock_output $inst]
            if {$out eq "NULL"} continue
            set need [expr {$clock_balance_target - [latest_below $out]}]
            if {$need >= $clock_balance_tolerance} {
                dict lappend wanted [expr {max(1, int(round($need / $clock_delay_estimate)))}] $iterm
            } else {
                balance_net $out
            }
        } else {
            lappend registers $iterm
            set register_latest [expr {max($register_latest, [pin_arrival $iterm])}]
        }
    }

    # Branches that want the same delay
    dict for {count pins} $wanted {
        for {set first 0} {$first < [llength $pins]} {incr first $clock_group_loads} {
            delay_chain $net [lrange $pins $first [expr {$first + $clock_group_loads - 1}]] $count
        }
    }

    # Registers beside later branches
    # Their own chain starts with a buffer, about 20 ps.
    set need [expr {$clock_balance_target - $register_latest}]
    if {[llength $registers] > 0 && $need >= $clock_balance_tolerance + 20.0} {
        delay_chain $net $registers [expr {1 + int(round(($need - 20.0) / $clock_delay_estimate))}]
    }
}

set delay_cells 0
set group_buffers 0
for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
    set before [expr {$delay_cells + $group_buffers}]
    set latest [dict create]
    balance_net $clock_net
    estimate_parasitics -placement
    puts "balance pass $pass: $delay_cells delay cells, $group_buffers buffers"
    if {$delay_cells + $group_buffers == $before} break
}

# Tree report
detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew

save_stage cts
