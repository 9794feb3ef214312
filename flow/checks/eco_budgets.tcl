# Setup slack of the ECO revision's tightened port budgets, one corner a session
# Usage: CHECK_DESIGN=final.odb CHECK_SPEF=CORNER.spef CHECK_CORNER=SS CHECK_SDC=eco/constraints/func.sdc
#        CHECK_REPORT=eco_budgets_SS.rpt openroad -exit eco_budgets.tcl

if {![info exists ::env(CHECK_REPORT)]} {
    puts "FAIL: CHECK_REPORT is not set"
    exit 1
}
file mkdir [file dirname $::env(CHECK_REPORT)]
set report [open $::env(CHECK_REPORT) w]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "(none)"}]

proc verdict {passed text} {
    global report corner
    set line "[expr {$passed ? "PASS" : "FAIL"}] eco_budgets $corner: $text"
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
foreach name {CHECK_DESIGN CHECK_SPEF CHECK_SDC} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        verdict 0 "input $name is missing or unreadable"
    }
}
if {$corner ni {SS TT FF}} {
    verdict 0 "CHECK_CORNER is $corner, not SS, TT or FF"
}
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries of the corner
suppress_message STA 1212
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# Layout, parasitics and constraints
if {[catch {read_db $::env(CHECK_DESIGN)} message] || [ord::get_db_block] eq "NULL"} {
    verdict 0 "$::env(CHECK_DESIGN) does not load: $message"
}
if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
    verdict 0 "$::env(CHECK_SPEF) does not read: $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    verdict 0 "$::env(CHECK_SDC) does not read: $message"
}
note "design $::env(CHECK_DESIGN)"
note "parasitics $::env(CHECK_SPEF)"
note "constraints $::env(CHECK_SDC), corner $corner"

# A driver that the parasitics miss would be timed with no wire at all. Outputs that drive nothing
# (the tree's dummy loads, unused macro outputs) have no parasitics and need none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![llength [lsearch -all -regexp $annotation {^Found \d+ (partially )?unannotated drivers}]]} {
    verdict 0 "report_parasitic_annotation gives no counts"
}
set unannotated {}
foreach line $annotation {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $pin] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend unannotated $name
    }
}
note "parasitics: [llength $unannotated] loaded drivers unannotated"
if {[llength $unannotated]} {
    verdict 0 "[llength $unannotated] loaded drivers lack parasitics, such as [lindex $unannotated 0]"
}

# Budgets in force, port by port, as OpenSTA writes the constraints back
set written [file rootname $::env(CHECK_REPORT)].sdc
write_sdc $written
set file [open $written]
set budgets {}
foreach line [split [read $file] \n] {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s(.*)$} $line -> kind value options]} continue
    if {[regexp {(^|\s)-min(\s|$)} $options] && ![regexp {(^|\s)-max(\s|$)} $options]} continue
    if {![regexp {\[get_ports \{([^\}]*)\}\]} $options -> names] && ![regexp {\[get_ports ([^\]\s]+)\]} $options -> names]} {
        verdict 0 "cannot read the ports of a written delay: $line"
    }
    foreach name $names {
        dict lappend budgets $name [expr {abs($value)}]
    }
}
close $file

set interfaces {
    {completion inputs} from {cpl_valid cpl_data[*] cpl_tag[*] cpl_last cpl_err} 550
    {completion ready output} to {cpl_ready} 550
    {read-request ready input} from {rdreq_ready} 500
    {read-request outputs} to {rdreq_valid rdreq_addr[*] rdreq_len[*] rdreq_tag[*]} 500
}

note ""
note [format "%-26s %5s %8s %11s %8s  %s" interface ports budget "worst (ps)" failing "worst path"]
set failures {}
set worst_all ""
foreach {label side patterns budget} $interfaces {
    set unmatched [lmap pattern $patterns { if {[llength [get_ports -quiet $pattern]]} continue; set pattern }]
    if {[llength $unmatched]} {
        lappend failures "$label: no port matches [join $unmatched {, }]"
        continue
    }
    set ports [get_ports $patterns]
    set off {}
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $budgets $name]} {
            lappend off "$name (none)"
            continue
        }
        foreach value [dict get $budgets $name] {
            if {abs($value - $budget) > 0.05} {
                lappend off "$name ($value ps)"
                break
            }
        }
    }
    if {[llength $off]} {
        lappend failures "$label: [llength $off] ports not at $budget ps, such as [lindex $off 0]"
    }

    # Path ends go stale at the next search, so only names and figures are kept.
    set slacks {}
    foreach end [find_timing_paths -path_delay max -$side $ports -group_path_count 100000 -endpoint_path_count 1] {
        lappend slacks [list [expr {[$end slack] * 1e12}] \
            [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
    if {![llength $slacks]} {
        lappend failures "$label: no constrained path"
        continue
    }
    set slacks [lsort -real -index 0 $slacks]
    lassign [lindex $slacks 0] slack from to
    set failing 0
    foreach row $slacks {
        if {[lindex $row 0] < 0} { incr failing }
    }
    note [format "%-26s %5d %5d ps %11.1f %8d  %s -> %s" $label [llength $ports] $budget $slack $failing $from $to]
    if {$slack < 0} {
        lappend failures [format "%s: %.1f ps at %d ps" $label $slack $budget]
    }
    if {$worst_all eq "" || $slack < [lindex $worst_all 0]} {
        set worst_all [list $slack $label $budget]
    }
}

# Hold on the same paths, for the record only: sign-off judges it
note ""
foreach {label side patterns budget} $interfaces {
    set ends [find_timing_paths -path_delay min -$side [get_ports -quiet $patterns] -group_path_count 1]
    if {[llength $ends]} {
        note [format "hold, %-22s %8.1f ps (not judged here)" $label [expr {[[lindex $ends 0] slack] * 1e12}]]
    }
}
note ""

if {[llength $failures]} {
    foreach failure $failures { note "miss: $failure" }
    verdict 0 [join $failures "; "]
}
lassign $worst_all slack label budget
verdict 1 [format "worst setup slack %.1f ps, on the %s at %d ps" $slack $label $budget]
