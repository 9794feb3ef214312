# Lists every placed instance of a stage's database for the layout picture
source [file join [file dirname [info script]] setup.tcl]

read_db $build/$::env(FLOW_STAGE).odb
set block [ord::get_db_block]
set out [open $::env(PICTURE_LIST) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]
    puts $out "$kind [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
