# Scan flop swap: every DFFHQN flop becomes its SDFH twin, with SI and SE tied low until stitching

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

set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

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
    [$scan findITerm SI] connect $tie_net
    [$scan findITerm SE] connect $tie_net
    incr swapped
}
puts "Scan swap: $swapped flops"

save_stage scan_swap
