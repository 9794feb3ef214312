# Scan stitching by location into scan_in[i] -> scan_out[i], and every clock gate's SE onto scan_en

source [file join [file dirname [info script]] setup.tcl]
load_stage global_place

set block [ord::get_db_block]

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        error "no port $name"
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $term connect $net
    }
    return $net
}

# Flops whose D comes from a net through buffers and inverters only
proc flops_fed_by {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Reset synchroniser
# The first stage is stitched straight into the second, so that it feeds the next flop and nothing else.
set first [flops_fed_by [port_net rst_n]]
if {[llength $first] != 1} {
    error "expected one synchroniser first stage behind rst_n, found [llength $first]"
}
set second [flops_fed_by [[[lindex $first 0] findITerm QN] getNet]]
if {[llength $second] != 1} {
    error "expected one synchroniser second stage, found [llength $second]"
}
set sync_pair [list [lindex $first 0] [lindex $second 0]]
puts "Scan stitch: synchroniser [[lindex $sync_pair 0] getName] -> [[lindex $sync_pair 1] getName]"

# Order along a serpentine of horizontal bands, one unit per flop except the synchroniser pair
set die [$block getDieArea]
set band_height [expr {[$die dy] / (4.0 * $scan_chains)}]
set units {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || $inst in $sync_pair} continue
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend units [list $band $along [list $inst]]
}
lassign [[lindex $sync_pair 0] getLocation] x y
set band [expr {int($y / $band_height)}]
lappend units [list $band [expr {$band % 2 ? -$x : $x}] $sync_pair]
set units [lsort -integer -index 0 [lsort -real -index 1 $units]]

set flops 0
foreach unit $units {
    incr flops [llength [lindex $unit 2]]
}

# Chains of nearly equal length
set unit_index 0
set placed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set target [expr {($flops * ($chain + 1)) / $scan_chains}]
    set net [port_net "scan_in\[$chain\]"]
    set length 0
    while {$placed < $target && $unit_index < [llength $units]} {
        foreach inst [lindex $units $unit_index 2] {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $net
            set qn [$inst findITerm QN]
            if {[$qn getNet] eq "NULL"} {
                $qn connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
            }
            set net [$qn getNet]
            incr length
            incr placed
        }
        incr unit_index
    }
    # The tail drives scan_out directly; the tie buffer that held the port low goes.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_term getNet]
    $out_term disconnect
    if {$old_net ne "NULL"} {
        foreach iterm [$old_net getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    $out_term connect $net
    puts "Scan stitch: chain $chain has $length flops"
}

# Scan enable on every scan flop and clock gate
set scan_en [port_net scan_en]
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst] || [string match ICG* $master]} {
        set se [$inst findITerm SE]
        if {[$se getNet] ne $scan_en} {
            $se disconnect
            $se connect $scan_en
        }
        if {[string match ICG* $master]} {
            incr gates
        }
    }
}
puts "Scan stitch: SE of $gates clock gates on scan_en"

# Ties left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

save_stage scan_stitch
