# Cell counts of the synthesised netlist, written to CELLS.txt

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_abstracts
read_verilog $build/synth.v.tmp
link_design quinault_sqp

set total 0
set buffers 0
set ties 0
set flops 0
set gates 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr total
    set cell_area [expr {$cell_area + $area}]
    if {[string match BUFx* $name] || [string match HB* $name]} { incr buffers }
    if {[string match TIE* $name]} { incr ties }
    if {[string match DFF* $name] || [string match SDF* $name]} { incr flops }
    if {[string match ICG* $name]} { incr gates }
    if {[string match *_SL $name]} { incr slvt }
}

set out [open $build/CELLS.txt w]
puts $out "Synthesised netlist of quinault_sqp (written by flow/scripts/cell_count.tcl)"
puts $out ""
puts $out [format "%-34s %10d" "standard cells" $total]
puts $out [format "%-34s %10d" "without buffers and ties" [expr {$total - $buffers - $ties}]]
puts $out [format "%-34s %10d" "buffers" $buffers]
puts $out [format "%-34s %10d" "ties" $ties]
puts $out [format "%-34s %10d" "flip-flops" $flops]
puts $out [format "%-34s %10d" "clock gates" $gates]
puts $out [format "%-34s %10d (%.1f%%)" "SLVT cells" $slvt [expr {$total ? 100.0 * $slvt / $total : 0}]]
puts $out [format "%-34s %10d" "macros" $macros]
puts $out [format "%-34s %10.1f" "standard cell area (um2)" $cell_area]
puts $out [format "%-34s %10.1f" "macro area (um2)" $macro_area]
close $out
