# Clock tree: root gates at the top of the tree, then one tree for registers, gates and macros

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_stage detail_place
set_dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Root gates by the clock pin
# Each unit's root gate is moved under the clock pin, so that it is fed from the top of the tree.
# Its enable flop stays in the unit with its input cone (run r08 moved it too, and its inputs then
# crossed the die), and the flop-to-gate wire has most of a cycle.
set clock_bterm [$block findBTerm clk]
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
detailed_placement

# Clock tree
# The macros stay on the tree, where the builder puts them with the clock gates ahead of the flops.
# Latency balancing across the gate levels added 433 delay buffers and a 1 ns insertion delay, with
# 5% derate on every unshared buffer, so it is turned off and hold repair covers the skew.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter -repair_clock_nets -no_insertion_delay

# Tree report
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

detailed_placement
check_placement
estimate_parasitics -placement
report_clock_skew

save_stage cts
