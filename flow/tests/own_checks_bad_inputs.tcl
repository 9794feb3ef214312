# Known-bad databases for the own sign-off scripts, each derived from a good one
# Usage: CHECK_DESIGN=good.odb CHECK_CASE=NAME CHECK_OUT=bad.odb openroad -exit flow/tests/own_checks_bad_inputs.tcl

read_db $::env(CHECK_DESIGN)
set block [ord::get_db_block]
set case $::env(CHECK_CASE)

switch $case {
    pin_east {
        # One command pin moved to the east edge
        set term [$block findBTerm {cmd_tdata[0]}]
        set die [$block getDieArea]
        foreach pin [$term getBPins] {
            set box [lindex [$pin getBoxes] 0]
            set layer [$box getTechLayer]
            set width [$box getDX]
            set height [$box getDY]
            odb::dbBox_destroy $box
            set y [expr {([$die yMin] + [$die yMax]) / 2}]
            odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
        }
    }
    slvt_over {
        # Every logic cell that has an SLVT twin swapped to it, which takes the share past 28%
        set db [ord::get_db]
        foreach inst [$block getInsts] {
            set name [[$inst getMaster] getName]
            if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
            set master [$db findMaster $twin]
            if {$master ne "NULL"} {
                $inst swapMaster $master
            }
        }
    }
    default {
        error "unknown case $case"
    }
}

write_db $::env(CHECK_OUT)
