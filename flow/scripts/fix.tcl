# Settings and procedures of the fix stage, which runs on the band stage's routed database and on
# its own route. Sourced after band.tcl, whose figures and path lists it takes over with margins.
# The settings stay here rather than in the flow's shared settings, which every stage hashes.

# Setup and hold are repaired to these margins (ps) on the flow's extraction. Sign-off's extraction
# of run r33's layout read setup at SS 1.7 ps below the flow's on the worst path (-1.5 against
# +0.2 ps) and hold at FF 0.8 ps above it.
set fix_setup_margin 6.0
set fix_hold_margin 2.0
# Hold repair with delay cells before the route aims this far above zero, since the route moves the
# new cells' nets from their estimates
set fix_hold_repair_margin 4.0
# Slew at a load pin is repaired to this share of its limit. Run r33's flow extraction read
# 352 ps at the far loads of a 115 um net and 333 ps at 88 loads behind a slow input, against
# 320 ps, which sign-off also found; the routed wires of a repair move the figure by some percent.
set fix_slew_share 0.85
# Buffers that a long net gets at its midpoint, smallest first
set fix_buffer_cells {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Nets whose wiring sign-off's routing check marked: their wires are taken off and routed again.
set fix_nets_file $flow_dir/route_fix_nets.txt

# Worst and total slack below the margin of one side (ps); worst is taken against the margin, so
# that the guards' "at or above zero" means at or above the margin.
proc side_figures {side} {
    global fix_setup_margin fix_hold_margin
    set margin [expr {$side eq "max" ? $fix_setup_margin : $fix_hold_margin}]
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
    if {![llength $paths]} {
        set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst 1e6
    set total 0.0
    foreach path $paths {
        set slack [expr {[get_property $path slack] - $margin}]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total
}

proc report_figures {label} {
    global fix_setup_margin fix_hold_margin
    lassign [figures] setup setup_total hold hold_total
    puts [format "%s: setup worst %.1f ps, total %.1f ps below %.1f ps; hold worst %.1f ps, total %.1f ps below %.1f ps" \
        $label [expr {$setup + $fix_setup_margin}] $setup_total $fix_setup_margin \
        [expr {$hold + $fix_hold_margin}] $hold_total $fix_hold_margin]
}

# Paths below the margin, as band.tcl lists failing paths
proc failing_paths {side corner} {
    global trim_paths fix_setup_margin fix_hold_margin
    set margin [expr {$side eq "max" ? $fix_setup_margin : $fix_hold_margin}]
    set paths {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $trim_paths -endpoint_path_count 1 -slack_max $margin] {
        set cells {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            # is_clock crashed OpenSTA (signal 11) on the input port cap_tready, so ports are skipped first
            if {[get_property $pin is_port] || [get_property $pin is_clock]} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell ne ""} {
                lappend cells [get_full_name $cell]
            }
        }
        lappend paths [list [pin_cell [get_property $path startpoint]] [pin_cell [get_property $path endpoint]] \
            [lsort -unique $cells]]
    }
    return $paths
}

# Load pins over a slew (ps) at any corner, by net as the database names it: OpenSTA's own check
# against a limit that is lowered for the query, and raised back to the libraries' 320 ps after it.
# Every line of the report is read; one that is not understood stops the stage. A driver pin over
# the limit counts for its own net.
proc slew_violations {limit} {
    global build
    set block [ord::get_db_block]
    set_max_transition $limit [current_design]
    set file $build/route_fix_slew.rpt
    report_check_types -max_slew -violators > $file
    set_max_transition 320 [current_design]
    set nets [dict create]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> name - slew -]} {
            error "slew report line not understood: $line"
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            error "slew report names $name, which the design does not have"
        }
        if {[get_property $pin is_port]} {
            set net [[$block findBTerm [get_full_name $pin]] getNet]
        } else {
            set net [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$net eq "NULL"} {
            error "slew report names $name, which is on no net"
        }
        dict lappend nets [$net getName] [list $name $slew]
    }
    close $channel
    return $nets
}

# Worst slew at the load pins of a database net
proc net_load_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set worst [expr {max($worst, [get_property [sta::find_pin [$bterm getName]] slew_max])}]
        }
    }
    return $worst
}

# Slew at the loads of each net over the target: a buffer halfway between the driver and the loads'
# centre takes every load, in the smallest master that brings both nets under the target, or else
# in the one with the lowest slew. The buffer's own nets are timed on placement estimates. A
# stronger driver is not tried: after a swap of a cell on extracted nets, OpenROAD's buffer
# insertion stopped on EST-0104 (inconsistent parasitics state) on run r33's band layout, and a
# BUFx3 at one end of a 115 um net there met the target only as a BUFx24. Timing is not looked at
# here, since a faster slew can take hold below zero (run r34), and hold repair follows. Returns the
# new cells.
set fix_buffers 0
proc repair_slew {} {
    global fix_slew_share fix_buffer_cells
    set block [ord::get_db_block]
    set db [ord::get_db]
    set target [expr {320.0 * $fix_slew_share}]
    set changed {}
    set nets [slew_violations $target]
    puts [format "fix: %d nets with loads over %.0f ps" [dict size $nets] $target]
    dict for {net_name loads} $nets {
        set net [$block findNet $net_name]
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set before_slew [net_load_slew $net]
        # A buffer on an earlier net may have mended this one
        if {$before_slew <= $target} {
            puts [format "fix: %s now at %.1f ps" $net_name $before_slew]
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            puts [format "fix: %s is a clock net, %.1f ps left" $net_name $before_slew]
            continue
        }
        if {$driver eq "NULL"} {
            puts [format "fix: %s has no cell driver, %.1f ps left" $net_name $before_slew]
            continue
        }
        lassign [[$driver getInst] getLocation] dx dy
        set sx 0
        set sy 0
        set load_pins {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                incr sx $x
                incr sy $y
                lappend load_pins [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        set count [llength $load_pins]
        if {!$count} {
            puts [format "fix: %s drives only ports, %.1f ps left" $net_name $before_slew]
            continue
        }
        set x [expr {($dx + $sx / double($count)) / 2000.0}]
        set y [expr {($dy + $sy / double($count)) / 2000.0}]
        incr ::fix_buffers
        insert_buffer -buffer_cell [lindex $fix_buffer_cells 0] -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
            -location [list $x $y] -buffer_name fix_$::fix_buffers -net_name fix_${::fix_buffers}_net
        # The command may add a suffix to the names, so the cell is found by its load
        set buffer [$block findNet [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getName]]
        set buffer_inst [skew_driver $buffer]
        set best ""
        set best_slew 1e6
        foreach master_name $fix_buffer_cells {
            $buffer_inst swapMaster [$db findMaster $master_name]
            set slew [expr {max([net_load_slew $net], [net_load_slew $buffer])}]
            if {$slew < $best_slew} {
                set best $master_name
                set best_slew $slew
            }
            if {$slew <= $target} break
        }
        $buffer_inst swapMaster [$db findMaster $best]
        lappend changed $buffer_inst
        puts [format "fix: %s (%s) at (%.1f, %.1f) um on %s, loads from %.1f to %.1f ps" [$buffer_inst getName] \
            $best $x $y $net_name $before_slew $best_slew]
    }
    return $changed
}

# The trim's guarded swap with the figures before the swap kept from the last kept one, since an
# undone swap leaves the timing as it was. Each figure takes some seconds on the whole design.
set fix_figures ""
proc try_master {inst master goal clock} {
    global trim_band_limit eco_band_slew fix_figures
    set old [$inst getMaster]
    if {$fix_figures eq ""} {
        set fix_figures [figures]
    }
    set before $fix_figures
    if {$clock} {
        set offsets_before [offsets_below $inst]
        set slew_before [output_slew $inst]
    }
    $inst swapMaster $master
    set after [figures]
    if {$goal in {max min}} {
        set target [expr {$goal eq "max" ? 1 : 3}]
        set keep [expr {[lindex $after $target] > [lindex $before $target] + 0.01}]
    } else {
        set keep [expr {[port_offset $goal] < [dict get $offsets_before $goal] - 0.01}]
    }
    foreach index {0 1 2 3} {
        set new [lindex $after $index]
        set was [lindex $before $index]
        if {$new < $was - 0.01 && !($index in {0 2} && $new >= 0.0)} {
            set keep 0
        }
    }
    if {$keep && $clock} {
        dict for {name offset} [offsets_below $inst] {
            if {$offset > max([dict get $offsets_before $name], $trim_band_limit)} {
                set keep 0
            }
        }
        if {[output_slew $inst] > max($slew_before, $eco_band_slew)} {
            set keep 0
        }
    }
    if {!$keep} {
        $inst swapMaster $old
    } else {
        set fix_figures $after
        if {$clock} {
            refresh_means
        }
    }
    return $keep
}

# Threshold swaps to the margins, as the trim makes them to zero: data cells on setup paths to
# SLVT, the clock cells above the capture to LVT and above the launch to SLVT; data cells on hold
# paths to LVT. A swap keeps every wire.
proc margin_swaps {label} {
    global trim_passes fix_figures
    set fix_figures ""
    set swaps [dict create data 0 clock 0 hold 0]
    for {set pass 1} {$pass <= $trim_passes} {incr pass} {
        set swapped 0
        foreach path [failing_paths max SS] {
            lassign $path start end cells
            foreach name $cells {
                set inst [db_inst $name]
                if {$inst ne "NULL" && [try_swap $inst SL max [skew_clock_cell $inst]]} {
                    dict incr swaps data
                    incr swapped
                }
            }
            foreach {name flavour} [list $end L $start SL] {
                set inst [db_inst $name]
                if {$inst eq "NULL"} continue
                foreach cell [clock_cells_above $inst] {
                    if {[try_swap $cell $flavour max 1]} {
                        dict incr swaps clock
                        incr swapped
                    }
                }
            }
        }
        foreach path [failing_paths min FF] {
            foreach name [lindex $path 2] {
                set inst [db_inst $name]
                if {$inst ne "NULL" && [try_swap $inst L min [skew_clock_cell $inst]]} {
                    dict incr swaps hold
                    incr swapped
                }
            }
        }
        report_figures "$label, swap pass $pass, $swapped swapped"
        lassign [figures] setup - hold
        if {!$swapped || ($setup >= 0.0 && $hold >= 0.0)} break
    }
    puts "fix: $label: [dict get $swaps data] data cells to SLVT, [dict get $swaps clock] clock cells for setup, [dict get $swaps hold] hold cells to LVT"
}
