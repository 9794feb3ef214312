# Constraint, macro and supply checks on the design after global placement and stitching, one mode a session

source [file join [file dirname [info script]] setup.tcl]

set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set design [expr {[info exists ::env(FLOW_DESIGN)] ? $::env(FLOW_DESIGN) : "$build/scan_stitch.odb"}]
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "$flow_dir/constraints/$mode.sdc"}]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL: $message"
}

proc fail_on_messages {what text} {
    set found 0
    foreach line [split $text \n] {
        if {[regexp {\[(WARNING|ERROR)} $line] || [regexp {^Warning:} $line]} {
            fail "$what: $line"
            incr found
        }
    }
    return $found
}

foreach file [list $design $sdc] {
    if {![file readable $file]} {
        puts "FAIL: $file is missing"
        exit 1
    }
}
read_libraries SS
read_db $design
source $platform/setRC.tcl
set block [ord::get_db_block]

# Constraints that match nothing
utl::teeStringBegin
set read_error [catch {read_sdc $sdc} message]
set text [utl::teeStringEnd]
if {$read_error} {
    fail "$sdc does not read: $message"
}
if {![fail_on_messages "$mode constraints" $text]} {
    puts "pass: $mode constraints read without a warning"
}

# Unconstrained endpoints
# In scan shift every clock gate's SE is held at 1, and OpenSTA then passes no edge through the gate, so only functional mode is judged here.
if {$mode eq "func"} {
    utl::teeStringBegin
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
    set text [utl::teeStringEnd]
    set unclean 0
    foreach line [split $text \n] {
        if {[string trim $line] ne ""} {
            incr unclean
            if {$unclean <= 20} { puts "  $line" }
        }
    }
    if {$unclean} {
        fail "check_setup reports $unclean lines (unconstrained endpoints, unclocked registers, missing delays or loops)"
    } else {
        puts "pass: check_setup is clean"
    }
}

if {$mode ne "func"} {
    if {$failures} { exit 1 }
    exit 0
}

# Macros
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "pass: [llength $macros] macros checked for place and overlap"

# Supply pins on nets of their kind
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr loose
            if {$loose <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
        }
    }
}
if {!$loose} { puts "pass: every supply pin is on a net of its kind" }

# Legal placement and a connected grid, judged on a legalised copy that is not saved
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
} else {
    puts "pass: check_placement is clean after legalisation"
}
# The platform gives M8 and M9 no resistance, which stops the grid analysis; these are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid on $net: $message"
    } else {
        puts "pass: $net grid connected"
    }
}

if {$failures} {
    puts "ci_checks: $failures failures"
    exit 1
}
puts "ci_checks: clean"
