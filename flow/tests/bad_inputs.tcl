# Known-bad inputs for the CI checks, each derived from the stitched database.
# Usage: FLOW_BUILD=build/flow FLOW_CASE=NAME openroad -exit flow/tests/bad_inputs.tcl
# Writes build/flow/tests/NAME.odb, and NAME.sdc for the constraint cases.

set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set build [file normalize $::env(FLOW_BUILD)]
set case $::env(FLOW_CASE)
file mkdir $build/tests

read_db $build/scan_stitch.odb
set block [ord::get_db_block]

proc first_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { return $inst }
    }
    error "no instance of $pattern"
}

switch $case {
    icg_se_low {
        # One clock gate left with SE tied low, as Yosys leaves it
        set gate [first_instance ICG*]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] bad_tie]
        set net [odb::dbNet_create $block bad_tie_lo]
        [$tie findITerm L] connect $net
        set se [$gate findITerm SE]
        $se disconnect
        $se connect $net
        set tie_box [$gate getBBox]
        $tie setLocation [$tie_box xMin] [$tie_box yMin]
        $tie setPlacementStatus PLACED
    }
    pin_lower_west {
        # A command pin moved into the lower third of the west edge
        place_pin -pin_name {cmd_tdata[0]} -layer M4 -location {0.12 20.004} -pin_size {0.24 0.024} -placed_status
    }
    macro_overlap {
        # Two reorder-buffer macros on top of each other
        set macros {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} { lappend macros $inst }
        }
        lassign [[lindex $macros 0] getLocation] x y
        [lindex $macros 1] setPlacementStatus PLACED
        [lindex $macros 1] setLocation [expr {$x + 1000}] $y
        [lindex $macros 1] setPlacementStatus FIRM
    }
    supply_open {
        # One cell with its VDD pin off the supply net
        set inst [first_instance SDFH*]
        [$inst findITerm VDD] disconnect
    }
    unmatched_sdc {
        # The functional constraints plus a delay on a port that does not exist
        set out [open $build/tests/$case.sdc w]
        puts $out "source $flow_dir/constraints/func.sdc"
        puts $out {set_input_delay -clock core_clk 100 [get_ports cmd_tlast]}
        close $out
    }
    unconstrained_sdc {
        # The functional constraints with the capsule data outputs left without a delay
        set in [open $flow_dir/constraints/func.sdc]
        set text [read $in]
        close $in
        set out [open $build/tests/$case.sdc w]
        puts $out [string map {"cap_tdata\[*\] " ""} $text]
        close $out
    }
    default {
        error "unknown case $case"
    }
}

write_db $build/tests/$case.odb
