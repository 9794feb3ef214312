# One parasitics state case on the small routed design: the stage's parasitics are set from the
# SPEF as the post-route stages set them, the case's edits follow, and then a hold repair, the
# command on which the band stage stopped with EST-0104. PARASITICS_STATE_CASE is a comma-separated
# list of edits:
#   swap     another master for an inverter that the SPEF annotates (SL to L), as the band
#            stage's trials and the closing ECO's SLVT swaps do
#   insert   a buffer ahead of an inverter's input by insert_buffer, as the closing ECO's delay
#            cells and the fix stage's slew buffers are
#   swapnew  another master for that new buffer, as the fix stage sizes its buffers
#   reset    stage_parasitics, the flow's mend, with the same SPEF
#   none     no edit
# The session exits 0 when the hold repair completes and prints its error otherwise.
set here [file dirname [info script]]
source $here/common.tcl
set work $::env(PARASITICS_STATE_WORK)
set case $::env(PARASITICS_STATE_CASE)

read_db $work/chain.odb
constraints
source $platform/setRC.tcl
set_routing_layers -signal M2-M7
# as the post-route stages start
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $work/chain.spef
}
estimate_unwired
global_route -start_incremental
set db [ord::get_db]
set block [ord::get_db_block]
proc hold_slack {} { expr {1e12 * [sta::worst_slack_cmd min]} }
proc annotation {} {
    # the count of unannotated drivers, from report_parasitic_annotation
    sta::with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
        error "report_parasitic_annotation gave no count of unannotated drivers: $text"
    }
    return $count
}
puts [format "start: hold %.2f ps, %d unannotated drivers" [hold_slack] [annotation]]
set buffer ""
foreach edit [split $case ,] {
    switch -- $edit {
        swap {
            [$block findInst i10] swapMaster [$db findMaster INVx1_ASAP7_75t_L]
        }
        insert {
            set pin [sta::find_pin i20/A]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins [list $pin] \
                -buffer_name case_buffer -net_name case_buffer_net
            set buffer [skew_driver [[sta::sta_to_db_pin $pin] getNet]]
        }
        swapnew {
            $buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
        }
        reset {
            stage_parasitics $work/chain.spef
        }
        none {}
        default {
            error "unknown edit $edit"
        }
    }
    puts [format "after %s: hold %.2f ps, %d unannotated drivers" $edit [hold_slack] [annotation]]
}
repair_timing -hold -hold_margin 40 -max_buffer_percent 100
puts [format "hold repair completed: hold %.2f ps" [hold_slack]]
