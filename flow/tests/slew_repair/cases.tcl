# The fix stage's slew repair (repair_slew in flow/scripts/fix.tcl) on a small placed design with
# placement estimates and no routing. Two nets miss the slew target: a weak buffer driving 72
# flop inputs spread over 180 by 50 um, and one driving six inputs 180 um away across a macro, whose
# buffer's midpoint falls in the macro. FIX_GROUP_RADIUS, where set, replaces the group radius, so
# that an opened limit can be shown to fail the case.
set here [file dirname [info script]]
set flow_dir [file normalize $here/../..]
source $flow_dir/settings.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set build [file normalize $::env(SLEW_CASE_WORK)]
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
    read_liberty -corner $corner $platform/lib/NLDM/fakeram7_64x256.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_64x256.lef

# The netlist is written here, from the loop below, for this run only
set wide_loads 72
set cross_loads 6
set netlist $build/slew_case.v
set channel [open $netlist w]
puts $channel "module slew_case (clk, a, b);\ninput clk, a, b;\nwire wide, cross;"
puts $channel "BUFx2_ASAP7_75t_L drv_wide (.A(a), .Y(wide));"
puts $channel "BUFx2_ASAP7_75t_L drv_cross (.A(b), .Y(cross));"
for {set i 0} {$i < $wide_loads} {incr i} {
    puts $channel "DFFHQNx1_ASAP7_75t_L w_$i (.CLK(clk), .D(wide), .QN());"
}
for {set i 0} {$i < $cross_loads} {incr i} {
    puts $channel "DFFHQNx1_ASAP7_75t_L c_$i (.CLK(clk), .D(cross), .QN());"
}
puts $channel "fakeram7_64x256 mem ();\nendmodule"
close $channel
read_verilog $netlist
link_design slew_case
initialize_floorplan -die_area "0 0 200 200" -core_area "1 1 199 199" -site asap7sc7p5t

set block [ord::get_db_block]
proc place {name x y} {
    set inst [[ord::get_db_block] findInst $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
place mem 83.375 76.6
[$block findInst mem] setPlacementStatus FIRM
place drv_wide 190 10
place drv_cross 10 100
# The wide net's loads on a grid of 12 by 6, 16 um by 10 um apart
for {set i 0} {$i < $wide_loads} {incr i} {
    place w_$i [expr {10 + 16 * ($i % 12)}] [expr {140 + 10 * ($i / 12)}]
}
for {set i 0} {$i < $cross_loads} {incr i} {
    place c_$i [expr {188 + ($i % 2)}] [expr {97 + $i}]
}
create_clock -name core_clk -period 1000 [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
source $platform/setRC.tcl
estimate_parasitics -placement

source $flow_dir/scripts/useful_skew.tcl
source $flow_dir/scripts/fix.tcl
set limit $fix_group_radius
if {[info exists ::env(FIX_GROUP_RADIUS)]} {
    set fix_group_radius $::env(FIX_GROUP_RADIUS)
}
set target [expr {320.0 * $fix_slew_share}]

set failed 0
proc expect {condition text} {
    global failed
    if {[uplevel 1 [list expr $condition]]} {
        puts "PASS slew_repair: $text"
    } else {
        puts "FAIL slew_repair: $text"
        set failed 1
    }
}

set before [slew_violations $target]
expect {[dict size $before] == 2} "both nets start over $target ps ([dict keys $before])"
set changed [repair_slew]

# Each buffer's loads within the flow's radius of their centre, and no buffer on the macro's halo
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set box [[$block findInst mem] getBBox]
set halo [list [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
    [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
set wide_buffers 0
foreach inst $changed {
    set out NULL
    set source NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        } elseif {[$iterm isInputSignal]} {
            set source [$iterm getNet]
        }
    }
    set points {}
    foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
            lappend points [inst_centre [$iterm getInst]]
        }
    }
    lassign [inst_centre $inst] x y
    set reach [group_reach $points $x $y]
    set box [$inst getBBox]
    lassign $halo x0 y0 x1 y1
    set inside [expr {[$box xMax] / $dbu > $x0 && [$box xMin] / $dbu < $x1 && [$box yMax] / $dbu > $y0 && [$box yMin] / $dbu < $y1}]
    puts [format "%s %s at (%.1f, %.1f) um: %d loads within %.1f um of it, slew %.1f ps" [$inst getName] \
        [[$inst getMaster] getName] $x $y [llength $points] $reach [net_load_slew $out]]
    # A cell's centre lies up to a cell's width from the point asked for
    expect {$reach <= $limit + 1.0} "[$inst getName] serves loads within $limit um of it"
    expect {!$inside} "[$inst getName] stands clear of the macro's halo"
    foreach iterm [$out getITerms] {
        if {[string match w_* [[$iterm getInst] getName]]} {
            incr wide_buffers
            break
        }
    }
}
expect {$wide_buffers >= 3} "the wide net's flops are split among $wide_buffers buffers"
set after [slew_violations $target]
expect {[dict size $after] == 0} "no load over $target ps on estimates after the repair ([dict keys $after])"
exit $failed
