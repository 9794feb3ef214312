# Useful skew on two small gated trees, with the flow's settings and no routing
# USEFUL_SKEW_CASE names the netlist; USEFUL_SKEW_HOLD_FLOOR, where set, replaces the register hold
# floor, so that a broken guard can be shown to fail the case.
set here [file dirname [info script]]
set flow_dir [file normalize $here/../..]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 1
suppress_message STA 1212

define_corners SS FF
foreach corner {SS FF} {
    foreach vt {L SL} {
        foreach group {INVBUF SIMPLE SEQ} {
            foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
                read_liberty -corner $corner $file
            }
        }
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set case $::env(USEFUL_SKEW_CASE)
read_verilog $here/$case.v
link_design $case
initialize_floorplan -die_area "0 0 20 20" -core_area "1 1 19 19" -site asap7sc7p5t

# Cells in one row, 0.5 um apart
set x 2000
foreach inst [[ord::get_db_block] getInsts] {
    $inst setLocation $x 5400
    $inst setPlacementStatus PLACED
    incr x 500
    if {$x > 17000} {
        set x 2000
    }
}
read_sdc $here/cases.sdc
source $flow_dir/scripts/useful_skew.tcl
set floor $useful_skew_hold_floor
if {[info exists ::env(USEFUL_SKEW_HOLD_FLOOR)]} {
    set useful_skew_hold_floor $::env(USEFUL_SKEW_HOLD_FLOOR)
}

proc slack {pin side corner} {
    skew_worst -path_delay $side -corner $corner -to [sta::find_pin $pin]
}

set failed 0
proc expect {condition text} {
    global failed case
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS $case: $text"
    } else {
        puts "FAIL $case: $text"
        set failed 1
    }
}

set enable_before [slack g_outer/ENA max SS]
useful_skew
set enable_delayed [slack g_outer/ENA max SS]
skew_advance
set enable_after [slack g_outer/ENA max SS]
puts [format "g_outer/ENA setup at SS: %.1f ps before, %.1f after the delays, %.1f after the swaps" \
    $enable_before $enable_delayed $enable_after]

# The outer gate's enable misses in both cases. In hold_bound the inner gate's enable is a short
# path below the outer gate, so the hold guard must stop the delays; in launch_bound the enable's
# launching register sits behind a tree delay cell, which the second pass must swap.
set inner_hold [slack g_inner/ENA min FF]
puts [format "g_inner/ENA hold at FF: %.1f ps" $inner_hold]
expect {$inner_hold >= $floor} "inner enable keeps the hold floor of $floor ps"
expect {$enable_after >= $enable_before + 15.0} "outer enable gains at least 15 ps"
if {$case eq "launch_bound"} {
    set master [[[[ord::get_db_block] findInst clkdly_1] getMaster] getName]
    expect {$master eq $useful_skew_fine_cell} "tree delay cell above the launching register swapped ($master)"
}
exit $failed
