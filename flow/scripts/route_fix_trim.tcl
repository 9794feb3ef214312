# Threshold swaps to the fix stage's margins on the extraction of its route: no cell moves and no
# wire changes, so the extraction still holds for the stage's database

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
load_stage_corners route_fix
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_fix.spef
}
read_sdc $flow_dir/constraints/func.sdc
source [file join [file dirname [info script]] band.tcl]
source [file join [file dirname [info script]] fix.tcl]

set registers [trim_port_registers]
report_parasitic_annotation
report_figures "after the fix stage's route"
report_band "after the fix stage's route"
margin_swaps "after the route"

# A swap can leave the nets of its cell without parasitics (review Z1), so the extraction is read
# again before the last figures
foreach corner {SS FF} {
    read_spef -corner $corner $build/route_fix.spef
}
report_parasitic_annotation
report_figures "after the fix stage"
report_band "after the fix stage"
set nets [slew_violations 320.0]
puts [format "fix: %d nets with loads over 320 ps after the fix stage" [dict size $nets]]
set nets [slew_violations [expr {320.0 * $fix_slew_share}]]
puts [format "fix: %d nets with loads over %.0f ps after the fix stage" [dict size $nets] [expr {320.0 * $fix_slew_share}]]
save_stage route_fix
