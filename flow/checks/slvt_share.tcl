# SLVT share of the standard cells in the final database
# Usage: CHECK_DESIGN=final.odb CHECK_REPORT=slvt_share.rpt openroad -exit slvt_share.tcl

set limit 28.0

if {![info exists ::env(CHECK_REPORT)]} {
    puts "FAIL: CHECK_REPORT is not set"
    exit 1
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc verdict {passed text} {
    global report
    set line "[expr {$passed ? "PASS" : "FAIL"}] slvt_share: $text"
    puts $report $line
    close $report
    puts $line
    exit [expr {$passed ? 0 : 1}]
}

proc note {text} {
    global report
    puts $report $text
    puts $text
}

# Inputs
if {![info exists ::env(CHECK_DESIGN)] || ![file readable $::env(CHECK_DESIGN)]} {
    verdict 0 "input CHECK_DESIGN is missing or unreadable"
}
if {[catch {read_db $::env(CHECK_DESIGN)} message] || [ord::get_db_block] eq "NULL"} {
    verdict 0 "$::env(CHECK_DESIGN) does not load: $message"
}
note "design $::env(CHECK_DESIGN)"

# Count by flavour
# Fill, decap and tap cells carry no logic and their number follows the free area, so they are
# left out of both counts. Counted in, they would lower the share (the fill set is all RVT).
set counts [dict create SL 0 L 0 R 0 other 0]
set physical 0
set physical_slvt 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$master getName]
    set flavour other
    regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        incr physical
        if {$flavour eq "SL"} { incr physical_slvt }
        continue
    }
    dict incr counts $flavour
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
    verdict 0 "no standard cell found"
}
note [format "%-28s %8s %7s" "standard cells" count share]
foreach {flavour label} {SL SLVT L LVT R RVT other "no flavour suffix"} {
    note [format "%-28s %8d %6.2f%%" $label [dict get $counts $flavour] [expr {100.0 * [dict get $counts $flavour] / $cells}]]
}
note [format "%-28s %8d" "all counted" $cells]
note [format "left out: %d fill, decap and tap cells (%d of them SLVT), %d macros" $physical $physical_slvt $macros]
set share [expr {100.0 * [dict get $counts SL] / $cells}]
note [format "with fill, decap and taps counted the share would be %.2f%%" \
    [expr {100.0 * ([dict get $counts SL] + $physical_slvt) / ($cells + $physical)}]]
if {[dict get $counts other]} {
    verdict 0 "[dict get $counts other] cells have no Vt suffix"
}
verdict [expr {$share <= $limit}] [format "%.2f%% SLVT of %d standard cells, limit %.0f%%" $share $cells $limit]
