# Share of the base's standard cells that the ECO revision added, resized, moved or removed
# Usage: CHECK_BASE=base/final.odb CHECK_DESIGN=eco/final.odb CHECK_REPORT=eco_disturbed.rpt openroad -exit eco_disturbed.tcl

set limit 3.0

if {![info exists ::env(CHECK_REPORT)]} {
    puts "FAIL: CHECK_REPORT is not set"
    exit 1
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]

proc verdict {passed text} {
    global report
    set line "[expr {$passed ? "PASS" : "FAIL"}] eco_disturbed: $text"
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

# Standard cells of a database by name: master, place and orientation
# Fill, decap and tap cells follow the free area and are refilled after every change, so they are
# left out, as are macros.
proc standard_cells {path} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
        verdict 0 "$path does not load: $message"
    }
    set cells {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    if {![dict size $cells]} {
        verdict 0 "$path has no standard cell"
    }
    return $cells
}

# Inputs
foreach name {CHECK_BASE CHECK_DESIGN} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict 0 "input $name is missing or unreadable"
    }
}
note "base $::env(CHECK_BASE)"
note "revision $::env(CHECK_DESIGN)"
set base [standard_cells $::env(CHECK_BASE)]
set revision [standard_cells $::env(CHECK_DESIGN)]

# Changes by name
set added 0
set removed 0
set resized 0
set moved 0
set disturbed 0
dict for {name cell} $revision {
    if {![dict exists $base $name]} {
        incr added
    }
}
dict for {name cell} $base {
    if {![dict exists $revision $name]} {
        incr removed
        continue
    }
    lassign $cell master place orient
    lassign [dict get $revision $name] new_master new_place new_orient
    set was_resized [expr {$master ne $new_master}]
    set was_moved [expr {$place ne $new_place || $orient ne $new_orient}]
    incr resized $was_resized
    incr moved $was_moved
    incr disturbed [expr {$was_resized || $was_moved}]
}
incr disturbed [expr {$added + $removed}]

set count [dict size $base]
set share [expr {100.0 * $disturbed / $count}]
note [format "%-34s %8d" "base standard cells" $count]
note [format "%-34s %8d" "revision standard cells" [dict size $revision]]
note [format "%-34s %8d" added $added]
note [format "%-34s %8d" removed $removed]
note [format "%-34s %8d" resized $resized]
note [format "%-34s %8d" moved $moved]
note [format "%-34s %8d (a cell both resized and moved counts once)" disturbed $disturbed]
verdict [expr {$share <= $limit}] [format "%.2f%% of the base's %d standard cells disturbed, limit %.0f%%" $share $count $limit]
