# Scan flop swap: every DFFHQN flop becomes its SDFH twin, with SI and SE left open until stitching

source [file join [file dirname [info script]] setup.tcl]
load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# ASAP7 has no scan twin for these, so any of them would leave a register off the chains.
set unscannable {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFFASRHQN|DFFLQN|DFFLQ|DFFHQx|DHL|DLL)} $name]} {
        lappend unscannable "[$inst getName] ($name)"
    }
}
if {[llength $unscannable]} {
    error "[llength $unscannable] registers have no scan twin: [lrange $unscannable 0 9]"
}

# SI and SE stay open until the chains are stitched after global placement. One tie net on every
# flop gave the placer a net of 53,000 pins, and global placement took 38 minutes with it and 21
# without it (runs r16 and r17).
set swapped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_\w+)$} $old_master -> drive suffix]} {
        continue
    }
    set master [$db findMaster SDFH${drive}_$suffix]
    if {$master eq "NULL"} {
        error "no scan twin for $old_master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}
puts "Scan swap: $swapped flops"

save_stage scan_swap
