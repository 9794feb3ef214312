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

# Loads of a net over the slew target are split into groups that one buffer each serves: no load
# lies further than fix_group_radius (um, Manhattan) from its group's centre, and no group holds
# more than fix_group_loads loads. Run r34 put one buffer at the centre of each net's loads; fix_88
# there served 55 loads spread over 108 um, which the flow's estimate read at 206 ps and the routed
# extraction at 339 ps, since the resistance of the far wire dominates. At 30 um from the centre the
# wire adds some 40 ps of Elmore delay on M2 at 24 loads.
set fix_group_radius 30.0
set fix_group_loads 24
# Nets still over the target after a pass (the driver's side of a split net) get another pass
set fix_slew_passes 8
# A buffer stands at least this far (um) outside a macro's halo
set fix_macro_clearance 1.0

# Centre of a list of points {x y ...}
proc group_centre {points} {
    set sx 0.0
    set sy 0.0
    foreach point $points {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $points]
    list [expr {$sx / $count}] [expr {$sy / $count}]
}

# Largest Manhattan distance from a group's centre to its points
proc group_radius {points} {
    lassign [group_centre $points] cx cy
    set radius 0.0
    foreach point $points {
        set radius [expr {max($radius, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
    }
    return $radius
}

# k groups of points {x y item} (um) by k-means. The first centre is the point farthest from the
# driver at (fx, fy), each further one the point farthest from the centres chosen, and ties go to
# the earlier point, so that the grouping repeats exactly. Empty groups are dropped.
proc kmeans_groups {points k fx fy} {
    set centres {}
    set far_index 0
    set far -1.0
    set index 0
    foreach point $points {
        set distance [expr {abs([lindex $point 0] - $fx) + abs([lindex $point 1] - $fy)}]
        if {$distance > $far} {
            set far $distance
            set far_index $index
        }
        incr index
    }
    lappend centres [lrange [lindex $points $far_index] 0 1]
    while {[llength $centres] < $k} {
        set far -1.0
        set far_index 0
        set index 0
        foreach point $points {
            set nearest 1e30
            foreach centre $centres {
                set nearest [expr {min($nearest, abs([lindex $point 0] - [lindex $centre 0]) + abs([lindex $point 1] - [lindex $centre 1]))}]
            }
            if {$nearest > $far} {
                set far $nearest
                set far_index $index
            }
            incr index
        }
        lappend centres [lrange [lindex $points $far_index] 0 1]
    }
    set previous ""
    for {set iteration 0} {$iteration < 100} {incr iteration} {
        set assignment {}
        foreach point $points {
            set nearest 1e30
            set choice 0
            set index 0
            foreach centre $centres {
                set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                    set choice $index
                }
                incr index
            }
            lappend assignment $choice
        }
        set groups [lrepeat [llength $centres] {}]
        foreach point $points choice $assignment {
            lset groups $choice [concat [lindex $groups $choice] [list $point]]
        }
        if {$assignment eq $previous} break
        set previous $assignment
        set centres [lmap group $groups centre $centres {
            expr {[llength $group] ? [group_centre $group] : $centre}
        }]
    }
    lmap group $groups { if {![llength $group]} continue; set group }
}

# The fewest groups of the loads that keep within the radius and the count
proc split_loads {points fx fy} {
    global fix_group_radius fix_group_loads
    set count [llength $points]
    for {set k 1} {$k <= $count} {incr k} {
        set groups [kmeans_groups $points $k $fx $fy]
        set fits 1
        foreach group $groups {
            if {[llength $group] > $fix_group_loads || [group_radius $group] > $fix_group_radius} {
                set fits 0
                break
            }
        }
        if {$fits} {
            return $groups
        }
    }
    return [lmap point $points { list $point }]
}

# Largest Manhattan distance from a point to a group's points
proc group_reach {points x y} {
    set reach 0.0
    foreach point $points {
        set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    return $reach
}

# Where a group's buffer stands: from the group's centre toward the driver at (dx, dy), halfway at
# most, and only so far that no load lies further than fix_group_radius from the buffer. A lone far
# load so gets a repeater at that distance, and the driver's side, if still over the target, gets
# another in the next pass.
proc buffer_point {points dx dy} {
    global fix_group_radius
    lassign [group_centre $points] cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    if {$distance <= 0.0} {
        return [list $cx $cy]
    }
    set step [expr {min($distance / 2.0, max(0.0, $fix_group_radius - [group_radius $points]))}]
    list [expr {$cx + ($dx - $cx) * $step / $distance}] [expr {$cy + ($dy - $cy) * $step / $distance}]
}

# Macros with their halos, as boxes in um, widened so that a buffer whose centre lies outside stays
# clear of the halo by the clearance in any of the masters that the repair tries
proc macro_keepouts {} {
    global macro_halo fix_macro_clearance fix_buffer_cells
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set width 0.0
    set height 0.0
    foreach name $fix_buffer_cells {
        set master [[ord::get_db] findMaster $name]
        set width [expr {max($width, [$master getWidth] / $dbu)}]
        set height [expr {max($height, [$master getHeight] / $dbu)}]
    }
    set margin_x [expr {$macro_halo + $fix_macro_clearance + $width}]
    set margin_y [expr {$macro_halo + $fix_macro_clearance + $height}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] / $dbu - $margin_x}] [expr {[$box yMin] / $dbu - $margin_y}] \
                [expr {[$box xMax] / $dbu + $margin_x}] [expr {[$box yMax] / $dbu + $margin_y}]]
        }
    }
    return $boxes
}

# A point moved out of any macro's keep-out to the nearest edge; macros abut only across channels
# wider than a cell, so a few rounds settle it
proc outside_macros {x y keepouts} {
    for {set round 0} {$round < 4} {incr round} {
        set moved 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
                set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
                lassign [lindex [lsort -real -index 0 $moves] 0] - x y
                set moved 1
            }
        }
        if {!$moved} break
    }
    list $x $y
}

# Centre of a cell in um
proc inst_centre {inst} {
    set dbu [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / $dbu}] [expr {([$box yMin] + [$box yMax]) / $dbu}]
}

# Parasitics of a database net estimated again from placement, since a new or swapped buffer leaves
# its nets without them (review Z39)
proc estimate_net {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Slew at the loads of each net over the target: the loads are split into groups (split_loads), and
# each group gets a buffer between its centre and the driver (buffer_point). A point in a macro
# moves out of it before the buffer is timed. Each buffer takes the smallest master that brings both of its nets under the
# target, or else the one with the lowest slew; the new nets are timed on placement estimates. A
# stronger driver is not tried: after a swap of a cell on extracted nets, OpenROAD's buffer
# insertion stopped on EST-0104 (inconsistent parasitics state) on run r33's band layout. Nets still
# over the target, such as the driver's side of a wide net, get further passes. Timing is not looked
# at here, since a faster slew can take hold below zero (run r34), and hold repair follows. Returns
# the new cells.
set fix_buffers 0
proc repair_slew {} {
    global fix_slew_share fix_buffer_cells fix_slew_passes
    set block [ord::get_db_block]
    set db [ord::get_db]
    set target [expr {320.0 * $fix_slew_share}]
    set keepouts [macro_keepouts]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set changed {}
    for {set pass 1} {$pass <= $fix_slew_passes} {incr pass} {
        set nets [slew_violations $target]
        puts [format "fix: pass %d: %d nets with loads over %.0f ps" $pass [dict size $nets] $target]
        set buffered 0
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
            lassign [inst_centre [$driver getInst]] dx dy
            set points {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend points [concat [inst_centre [$iterm getInst]] \
                        [list [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
                }
            }
            if {![llength $points]} {
                puts [format "fix: %s drives only ports, %.1f ps left" $net_name $before_slew]
                continue
            }
            set groups [split_loads $points $dx $dy]
            set buffers {}
            foreach group $groups {
                lassign [buffer_point $group $dx $dy] cx cy
                lassign [outside_macros $cx $cy $keepouts] x y
                set load_pins [lmap point $group { lindex $point 2 }]
                incr ::fix_buffers
                # The location that the command takes is the cell's lower left corner
                set master [$db findMaster [lindex $fix_buffer_cells 0]]
                set origin [list [expr {$x - [$master getWidth] / 2.0 / $dbu}] [expr {$y - [$master getHeight] / 2.0 / $dbu}]]
                insert_buffer -buffer_cell [lindex $fix_buffer_cells 0] -net [get_nets -of_objects [lindex $load_pins 0]] \
                    -load_pins $load_pins -location $origin -buffer_name fix_$::fix_buffers \
                    -net_name fix_${::fix_buffers}_net
                # The command may add a suffix to the names, so the cell is found by its load
                set out_net [$block findNet [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getName]]
                lappend buffers [list [skew_driver $out_net] $out_net $x $y [llength $group] [group_reach $group $x $y]]
            }
            estimate_net $net
            foreach buffer $buffers {
                estimate_net [lindex $buffer 1]
            }
            foreach buffer $buffers {
                lassign $buffer buffer_inst out_net x y count radius
                set best ""
                set best_slew 1e6
                foreach master_name $fix_buffer_cells {
                    $buffer_inst swapMaster [$db findMaster $master_name]
                    estimate_net $net
                    estimate_net $out_net
                    set slew [net_load_slew $out_net]
                    if {$slew < $best_slew} {
                        set best $master_name
                        set best_slew $slew
                    }
                    if {$slew <= $target} break
                }
                $buffer_inst swapMaster [$db findMaster $best]
                estimate_net $net
                estimate_net $out_net
                lappend changed $buffer_inst
                incr buffered
                puts [format "fix: %s (%s) at (%.1f, %.1f) um on %s, %d of %d loads within %.1f um of it, loads from %.1f to %.1f ps, driver's side %.1f ps" \
                    [$buffer_inst getName] $best $x $y $net_name $count [llength $points] $radius $before_slew $best_slew \
                    [net_load_slew $net]]
            }
        }
        if {!$buffered} break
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
