# Placed timing at one corner a session (FLOW_CORNER = SS for setup, FF for hold)

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(FLOW_CORNER)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "detail_place"}]
load_stage $stage $corner
estimate_parasitics -placement

set side [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $build/timing_$corner.txt w]
puts $out "Placed timing of $stage at $corner, $side paths, placement parasitics (written by flow/scripts/report.tcl)"
puts $out ""
puts $out [format "worst slack  %10.1f ps" [expr {1e12 * [sta::worst_slack_cmd $side]}]]
puts $out [format "total negative slack %10.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd $side]}]]
set violators [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts $out "violating endpoints  [llength $violators]"

# Cells and Vt mix
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts $out [format "standard cells %d, area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]
puts $out ""

# Violating endpoints by register, bit indices dropped
set groups {}
foreach path_end $violators {
    set name [regsub -all {\\?\[[0-9]+\\?\]} [get_full_name [$path_end pin]] {[*]}]
    set name [regsub {\$_[A-Z0-9_]+_/} $name {/}]
    set slack [expr {1e12 * [$path_end slack]}]
    if {[dict exists $groups $name]} {
        lassign [dict get $groups $name] count worst
        dict set groups $name [list [incr count] [expr {min($worst, $slack)}]]
    } else {
        dict set groups $name [list 1 $slack]
    }
}
set rows {}
dict for {name data} $groups { lappend rows [list $name {*}$data] }
puts $out [format "%9s %7s  %s" worst count endpoint]
foreach row [lrange [lsort -real -index 2 $rows] 0 59] {
    lassign $row name count worst
    puts $out [format "%9.1f %7d  %s" $worst $count $name]
}
puts $out ""

# Worst paths: start, end and the cells between
puts $out [format "%9s  %-60s %-60s %s" slack start end cells]
set ends [find_timing_paths -path_delay $side -group_path_count 40 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
    set pins [lreverse [[$path_end path] pins]]
    set cells {}
    set last ""
    set start [get_full_name [lindex $pins 0]]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {$inst eq "NULL" || $inst eq $last} continue
        set last $inst
        set master [[$inst getMaster] getName]
        # The clock network up to the launching register is not logic of the path
        if {([regexp {^(SDFH|DFF)} $master] || [[$inst getMaster] isBlock]) && $pin ne [lindex $pins end]} {
            set start [string map {\\ ""} [$inst getName]]
            set cells {}
        }
        lappend cells $master
    }
    puts $out [format "%9.1f  %-60s %-60s %d: %s" [expr {1e12 * [$path_end slack]}] \
        $start [get_full_name [lindex $pins end]] [llength $cells] [join $cells " "]]
}
close $out

report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
    > $build/paths_$corner.txt
