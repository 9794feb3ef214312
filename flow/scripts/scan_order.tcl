# Scan chains regrouped by clock leaf once the tree is built
#
# Sourced by the repair stage after the tree. Each chain keeps its flops, but the flops on one
# leaf net of the tree are shifted one after another, so that launch and capture share the clock
# path down to the leaf and a shift path sees almost no skew. The leaves follow in the order of
# their first flop in the stitch, and within a leaf the flops keep the serpentine order of the
# stitch. The reset synchroniser pair stays together.

proc scan_order_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Scan flop whose QN feeds this net through buffers and inverters, or NULL at a port
proc scan_order_source {net} {
    while {$net ne "NULL"} {
        set driver [scan_order_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return $inst
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            error "scan order: SI net [$net getName] driven by [$inst getName] ($master)"
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc scan_order_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "scan order: no clock net on [$inst getName]"
    }
    return [$net getName]
}

set scan_block [ord::get_db_block]

# Chains as stitched, traced from scan_out back to scan_in
set next_of [dict create]
foreach inst [$scan_block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [scan_order_source [[$inst findITerm SI] getNet]]
    if {$source ne "NULL"} {
        dict set next_of [$source getName] $inst
    }
}

# Synchroniser first stage, the one scan flop whose D comes from rst_n through buffers
set sync_first ""
set nets [list [[$scan_block findBTerm rst_n] getNet]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
            lappend sync_first [$inst getName]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $sync_first] != 1} {
    error "scan order: expected one synchroniser first stage, found [llength $sync_first]"
}

# Every input pin but the scan-in pins keeps its net, except the pin that each chain's end moves:
# the drivers of all others are kept here and compared after the restitch.
proc scan_order_drivers {block} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set driver [scan_order_driver $net]
            dict set drivers "[$inst getName]/[[$iterm getMTerm] getName]" \
                [expr {$driver eq "NULL" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        }
    }
    return $drivers
}
set drivers_before [scan_order_drivers $scan_block]
set chain_ends {}

set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    # The chain starts on the net that the scan_in port reaches through its input buffer.
    set in_net [[$scan_block findBTerm "scan_in\[$chain\]"] getNet]
    set first NULL
    while {$first eq "NULL"} {
        set next NULL
        foreach iterm [$in_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set first $inst
            } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                set next [[$inst findITerm Y] getNet]
            }
        }
        if {$first ne "NULL"} break
        if {$next eq "NULL"} {
            error "scan order: scan_in\[$chain\] reaches no SI pin"
        }
        set in_net $next
    }
    set flops {}
    for {set inst $first} {$inst ne ""} {set inst [expr {[dict exists $next_of [$inst getName]] ? [dict get $next_of [$inst getName]] : ""}]} {
        lappend flops $inst
    }

    # The chain ends on the scan-out path's own pin nearest the last flop: the input of the buffer
    # nearest the flop whose output drives only the path, or the port. A buffer whose output also
    # drives functional loads is not the path's own. Moving its input to the new last flop (as this
    # script did before) changed a functional net, u_sgl.walk_sgl[16] (sign-off equiv, run r21).
    set out_load [$scan_block findBTerm "scan_out\[$chain\]"]
    set out_pin ""
    set out_net [$out_load getNet]
    while {1} {
        set driver [scan_order_driver $out_net]
        if {$driver eq "NULL"} {
            error "scan order: scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} break
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            error "scan order: scan_out\[$chain\] driven by [$inst getName]"
        }
        if {[llength [$out_net getITerms]] - 1 + [llength [$out_net getBTerms]] > 1} break
        set out_load [$inst findITerm A]
        set out_pin "[$inst getName]/A"
        set out_net [$out_load getNet]
    }
    if {[scan_order_source $out_net] ne [lindex $flops end]} {
        error "scan order: chain $chain does not end on scan_out\[$chain\]"
    }

    # Units of one flop, or the synchroniser pair, grouped by leaf in stitch order
    set leaf_units [dict create]
    for {set index 0} {$index < [llength $flops]} {incr index} {
        set inst [lindex $flops $index]
        set unit [list $inst]
        if {[$inst getName] eq [lindex $sync_first 0] && $index + 1 < [llength $flops]} {
            lappend unit [lindex $flops [incr index]]
        }
        dict lappend leaf_units [scan_order_leaf [lindex $unit 0]] $unit
    }
    set units [concat {*}[dict values $leaf_units]]

    # Restitch
    set net $in_net
    set order {}
    foreach unit $units {
        foreach inst $unit {
            lappend order $inst
        }
    }
    # The synchroniser pair keeps its internal link, the first stage driving only the second.
    for {set index 0} {$index < [llength $order]} {incr index} {
        set inst [lindex $order $index]
        set si [$inst findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
            incr moved
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$net ne $out_net} {
        $out_load disconnect
        $out_load connect $net
        if {$out_pin ne ""} {
            lappend chain_ends $out_pin
        }
    }
}
puts "Scan order: $moved scan-in pins moved"
set changed {}
dict for {pin driver} [scan_order_drivers $scan_block] {
    if {$pin ni $chain_ends && (![dict exists $drivers_before $pin] || [dict get $drivers_before $pin] ne $driver)} {
        lappend changed $pin
    }
}
# A moved chain end must lead to its scan_out port through buffers that drive nothing else.
foreach pin $chain_ends {
    set inst [$scan_block findInst [string range $pin 0 end-2]]
    while {1} {
        set net [[$inst findITerm Y] getNet]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads] + [llength [$net getBTerms]] != 1} {
            lappend changed "$pin (its buffer [$inst getName] also drives other loads)"
            break
        }
        if {[llength [$net getBTerms]]} break
        set inst [[lindex $loads 0] getInst]
    }
}
if {[llength $changed]} {
    error "scan order: [llength $changed] pins off the scan paths changed their driver: [lrange $changed 0 9]"
}
puts "Scan order: no other input pin changed its driver ([llength $chain_ends] chain ends moved)"

# Buffers left without loads by the restitch
set removed 1
set buffers 0
while {$removed} {
    set removed 0
    foreach inst [$scan_block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        set removed 1
        incr buffers
    }
}
puts "Scan order: $buffers buffers without loads removed"
