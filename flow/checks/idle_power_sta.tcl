# Power of one activity window at TT, for flow/checks/idle_power.py

set platform $::env(FLOW_HOME)/platforms/asap7
set root [file normalize [file join [file dirname [info script]] ../..]]

# Libraries at TT
foreach vt {L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$master.lib
}

# Design
if {$::env(POWER_ODB) ne ""} {
    read_db $::env(POWER_ODB)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design quinault_sqp
}
# Fillers, decaps and taps are in the database but not in the netlist, so they are not counted.
set physical 0
foreach pattern {FILLER* DECAP* TAPCELL*} {
    incr physical [llength [get_cells -quiet -filter "ref_name =~ $pattern" *]]
}
puts "POWER instances [expr {[llength [get_cells *]] - $physical}]"

# Clock, test controls, drivers and loads of the functional constraints
# OpenSTA gives every pin of a clock network the clock's own activity and drops the VCD's there, so a
# gated branch would switch in idle as at full load. The clock is therefore made virtual, with the
# SDC's period, which read_vcd needs, and the port delays that refer to it are left out.
set applied 0
set period ""
set sdc [open $root/flow/constraints/func.sdc]
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^\s*create_clock\s.*-name\s+core_clk\s.*-period\s+([\d.]+)} $line -> period]} {
        create_clock -name core_clk -period $period
        incr applied
    } elseif {[regexp {^\s*(set_case_analysis|set_driving_cell|set_load)\s} $line]} {
        eval $line
        incr applied
    }
}
close $sdc
puts "POWER constraints $applied period $period"

# Wire parasitics from the placement
if {$::env(POWER_ODB) ne ""} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    puts "POWER parasitics placement"
} else {
    puts "POWER parasitics none"
}

# Activity of the window
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Power by group, then the macros alone
report_power -digits 6
set macros [get_cells -filter "ref_name =~ fake*"]
puts "POWER macros [llength $macros]"
report_power -instances $macros -digits 6

# Every cell's power, for the breakdown by clock branch
set scene [sta::cmd_scene]
set listed 0
set out [open $::env(POWER_CELLS) w]
foreach cell [get_cells *] {
    puts $out "[get_full_name $cell] [get_property $cell ref_name] [join [sta::instance_power $cell $scene]]"
    incr listed
}
close $out
puts "POWER cells $listed"
