# Threshold swaps to the fix stage's margins on the extraction of its route: no cell moves and no
# wire changes, so the extraction still holds for the stage's database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
# The ECO revision trims its own routed database with its own constraints
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "route_fix"}]
set trim_sdc [expr {[info exists ::env(FLOW_SDC)] ? [file normalize $::env(FLOW_SDC)] : "$flow_dir/constraints/func.sdc"}]
load_stage_corners $trim_from
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $build/$trim_from.spef
}
read_sdc $trim_sdc
source [file join [file dirname [info script]] band.tcl]
source [file join [file dirname [info script]] fix.tcl]

if {[info exists ::env(TRIM_CLOCK_CELLS)]} {
    set fix_swap_clock $::env(TRIM_CLOCK_CELLS)
}
# Clock cells are known by their nets' type, which a database read from DEF must still carry
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr clock_nets
    }
}
if {!$fix_swap_clock && !$clock_nets} {
    error "no net of $trim_from is typed as a clock, so its clock cells cannot be kept"
}
set registers [trim_port_registers]
report_parasitic_annotation
report_figures "after the route of $trim_from"
report_band "after the route of $trim_from"
margin_swaps "after the route"

# A swap can leave the nets of its cell without parasitics (review Z1), so the extraction is read
# again before the last figures
foreach corner {SS FF} {
    read_spef -corner $corner $build/$trim_from.spef
}
report_parasitic_annotation
report_figures "after the swaps on $trim_from"
report_band "after the swaps on $trim_from"
set nets [slew_violations 320.0]
puts [format "fix: %d nets with loads over 320 ps after the swaps on %s" [dict size $nets] $trim_from]
set nets [slew_violations [expr {320.0 * $fix_slew_share}]]
puts [format "fix: %d nets with loads over %.0f ps after the swaps on %s" [dict size $nets] [expr {320.0 * $fix_slew_share}] $trim_from]
save_stage $trim_from
