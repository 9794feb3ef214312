# Hand-off views read back: every Liberty file parses, and the LEF abstract has the ports and the outline

set out [file normalize $::env(HANDOFF_OUT)]
set platform $::env(FLOW_HOME)/platforms/asap7
set failures 0
proc fail {message} {
    global failures
    puts "FAIL $message"
    incr failures
}

# Ports of the final netlist, one name a bit
set ports {}
set file [open $out/quinault_sqp.v]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> high low name]} continue
    if {$high eq ""} {
        lappend ports $name
        continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}
close $file
puts "netlist ports [llength $ports]"
if {![llength $ports]} { fail "no port in quinault_sqp.v" }

# Outline of the final DEF
set file [open [file normalize $::env(HANDOFF_DEF)]]
set die {}
while {[gets $file line] >= 0} {
    regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> def_units
    if {[regexp {^\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
        break
    }
}
close $file
if {![llength $die]} { fail "no DIEAREA in the DEF" }

# LEF abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $out/quinault_sqp.lef
set master [[ord::get_db] findMaster quinault_sqp]
if {$master eq "NULL" || $master eq ""} {
    fail "quinault_sqp.lef has no macro quinault_sqp"
} else {
    set lef_units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set outline [list [expr {double([$master getWidth]) / $lef_units}] [expr {double([$master getHeight]) / $lef_units}]]
    puts [format "LEF outline %.3f x %.3f um, DEF die %.3f x %.3f um" {*}$outline {*}$die]
    lassign $outline width height
    lassign $die die_width die_height
    if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
        fail "LEF outline $outline differs from the die $die"
    }
    set pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        if {![llength [$mterm getMPins]]} { fail "LEF pin [$mterm getName] has no shape" }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend pins [$mterm getName]
        }
    }
    puts "LEF signal pins [llength $pins], supply pins [lsort $supplies]"
    foreach supply {VDD VSS} {
        if {$supply ni $supplies} { fail "LEF has no supply pin $supply" }
    }
    set missing [lmap port $ports { expr {$port in $pins ? [continue] : $port} }]
    set extra [lmap pin $pins { expr {$pin in $ports ? [continue] : $pin} }]
    if {[llength $missing]} { fail "[llength $missing] ports without a LEF pin, first [lrange $missing 0 4]" }
    if {[llength $extra]} { fail "[llength $extra] LEF pins that are no port, first [lrange $extra 0 4]" }
}

# Liberty views
foreach path [lsort [glob -nocomplain $out/quinault_sqp_*.lib]] {
    set name [file rootname [file tail $path]]
    if {[catch {read_liberty $path} message]} {
        fail "$name does not parse: $message"
        continue
    }
    set library [sta::find_liberty $name]
    if {$library eq "NULL" || $library eq "" || [$library find_liberty_cell quinault_sqp] eq "NULL"} {
        fail "$name has no cell quinault_sqp"
        continue
    }
    set missing [lmap port $ports { expr {[llength [get_lib_pins -quiet $name/quinault_sqp/$port]] ? [continue] : $port} }]
    if {[llength $missing]} { fail "$name lacks [llength $missing] ports, first [lrange $missing 0 4]" }
    set file [open $path]
    set text [read $file]
    close $file
    set setup [regexp -all {timing_type\s*:\s*"?setup_rising} $text]
    set outputs [regexp -all {timing_type\s*:\s*"?rising_edge} $text]
    puts "$name parses: [llength $ports] ports checked, $setup setup arcs, $outputs clock-to-output arcs"
    if {!$setup || !$outputs} { fail "$name has no setup or no clock-to-output arc" }
}
if {[llength [glob -nocomplain $out/quinault_sqp_*.lib]] != 3} { fail "expected 3 Liberty files in $out" }

if {$failures} {
    puts "handoff check: $failures failures"
    exit 1
}
puts "handoff check: pass"
