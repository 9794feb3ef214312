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

# Loads of a net over the slew target are split into groups that one buffer each serves, with no
# load further than fix_group_radius (um, Manhattan) from the buffer and at most fix_group_loads
# loads a group. Run r34 put one buffer at the centre of each net's loads. Its fix_88 served 55
# loads spread over 108 um, which the flow's estimate read at 206 ps and the routed extraction at
# 339 ps, because the resistance of the far wire dominates. At 30 um the wire adds some 40 ps of
# Elmore delay on M2 at 24 loads.
set fix_group_radius 30.0
set fix_group_loads 24
set fix_slew_passes 8
# A buffer's cell stays this far (um) outside a macro's halo
set fix_macro_clearance 1.0

# Buffers of this stage, with the centre each was inserted at
set fix_buffer_points [dict create]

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

proc group_reach {points x y} {
    set reach 0.0
    foreach point $points {
        set reach [expr {max($reach, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    return $reach
}

proc group_radius {points} {
    group_reach $points {*}[group_centre $points]
}

# Pin position in um
proc iterm_point {iterm} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {$x / $dbu}] [expr {$y / $dbu}]
}

proc inst_centre {inst} {
    set dbu [expr {2.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / $dbu}] [expr {([$box yMin] + [$box yMax]) / $dbu}]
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
    # Loads at one spot (the pins of one cell) can outnumber the groups that k-means separates
    set result {}
    foreach group $groups {
        set group [lsort -real -index 0 [lsort -real -index 1 $group]]
        while {[llength $group] > $::fix_group_loads} {
            lappend result [lrange $group 0 [expr {$::fix_group_loads - 1}]]
            set group [lrange $group $::fix_group_loads end]
        }
        if {[llength $group]} {
            lappend result $group
        }
    }
    return $result
}

# Macros with their halos as boxes in um, widened by the clearance and the largest buffer, so that a
# buffer centred outside every box stays clear of the halos in any master that the repair tries.
# The box that a buffer's centre must keep to is the core, shrunk likewise.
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
    set core [$block getCoreArea]
    set inside [list [expr {[$core xMin] / $dbu + $width}] [expr {[$core yMin] / $dbu + $height}] \
        [expr {[$core xMax] / $dbu - $width}] [expr {[$core yMax] / $dbu - $height}]]
    list $boxes $inside
}

proc in_keepout {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The nearest point to (x, y) inside the core box and outside every macro box. Keep-outs of macros
# a few um apart overlap, so the candidates are the projections onto every box's edges and corners.
proc outside_macros {x y keepouts} {
    lassign $keepouts boxes inside
    lassign $inside cx0 cy0 cx1 cy1
    set x [expr {min(max($x, $cx0), $cx1)}]
    set y [expr {min(max($y, $cy0), $cy1)}]
    if {![in_keepout $x $y $boxes]} {
        return [list $x $y]
    }
    set best ""
    set best_distance 1e30
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1] \
            [list $x0 $y0] [list $x0 $y1] [list $x1 $y0] [list $x1 $y1]] {
            lassign $candidate px py
            if {$px < $cx0 || $px > $cx1 || $py < $cy0 || $py > $cy1 || [in_keepout $px $py $boxes]} continue
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $candidate
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error [format "fix: no place for a buffer outside the macros near (%.1f, %.1f) um" $x $y]
    }
    return $best
}

# Where a group's buffer stands. Loads that are cells step from their centre toward the driver at
# (dx, dy), halfway at most and only so far that every load stays within the radius, a shorter step
# being tried where the move out of the macros takes a load beyond it. Loads that are this stage's
# buffers get a repeater on the driver's side, halfway at most and within twice the radius of them,
# since a long wire reads faster on estimates than routed.
proc buffer_point {points dx dy keepouts} {
    global fix_group_radius
    lassign [group_centre $points] cx cy
    set distance [expr {abs($dx - $cx) + abs($dy - $cy)}]
    set cells [group_cells $points]
    if {![llength $cells]} {
        set step [expr {min($distance / 2.0, max(0.0, 2.0 * $fix_group_radius - [group_radius $points]))}]
        if {$distance > 0.0} {
            set cx [expr {$cx + ($dx - $cx) * $step / $distance}]
            set cy [expr {$cy + ($dy - $cy) * $step / $distance}]
        }
        return [outside_macros $cx $cy $keepouts]
    }
    set step [expr {min($distance / 2.0, max(0.0, $fix_group_radius - [group_radius $points]))}]
    foreach share {1.0 0.5 0.25 0.0} {
        set x $cx
        set y $cy
        if {$distance > 0.0} {
            set x [expr {$cx + ($dx - $cx) * $step * $share / $distance}]
            set y [expr {$cy + ($dy - $cy) * $step * $share / $distance}]
        }
        set point [outside_macros $x $y $keepouts]
        if {[group_reach $cells {*}$point] <= $fix_group_radius} break
    }
    return $point
}

# Loads of a group that are cells rather than this stage's buffers
proc group_cells {points} {
    global fix_buffer_points
    lmap load $points { if {[dict exists $fix_buffer_points [lindex $load 3]]} continue; set load }
}

# The fewest groups whose buffers keep every load that is a cell within the radius, after the move
# out of the macros, and whose repeaters gather buffers within the radius of their centre. Where none
# does, each load takes a buffer of its own.
proc split_loads {points dx dy keepouts} {
    global fix_group_radius
    set count [llength $points]
    for {set k 1} {$k <= $count} {incr k} {
        set groups [kmeans_groups $points $k $dx $dy]
        set placed {}
        foreach group $groups {
            set point [buffer_point $group $dx $dy $keepouts]
            set cells [group_cells $group]
            if {[llength $cells] ? [group_reach $cells {*}$point] > $fix_group_radius : [group_radius $group] > $fix_group_radius} {
                set placed ""
                break
            }
            lappend placed [list $group $point]
        }
        if {$placed ne ""} {
            return $placed
        }
    }
    lmap point $points { list [list $point] [buffer_point [list $point] $dx $dy $keepouts] }
}

# Parasitics of a database net estimated again from placement, since a new or swapped buffer leaves
# its nets without them (review Z39)
proc estimate_net {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
    }
}

# Slew over the target: the loads over it, or all where the driver's own pin is over, are split into
# groups (split_loads), those near the driver only where no other is over, and each group gets a
# buffer (buffer_point). Each buffer takes the
# smallest master that brings its loads under the target, or else the one with the lowest slew
# there, on placement estimates. A stronger driver is not tried, because after a swap of a cell on
# extracted nets OpenROAD's buffer insertion stopped on EST-0104 on run r33's band layout. The
# driver's side of a wide net gets later passes. Timing is not looked at, since a faster slew can
# take hold below zero (run r34) and hold repair follows. Returns the new cells.
set fix_buffers 0
proc repair_slew {} {
    global fix_slew_share fix_buffer_cells fix_slew_passes fix_buffer_points fix_group_radius
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set target [expr {320.0 * $fix_slew_share}]
    set keepouts [macro_keepouts]
    set changed {}
    set tried [dict create]
    for {set pass 1} {$pass <= $fix_slew_passes} {incr pass} {
        set nets [slew_violations $target]
        puts [format "fix: pass %d: %d nets with loads over %.0f ps" $pass [dict size $nets] $target]
        set buffered 0
        dict for {net_name pins} $nets {
            set net [$block findNet $net_name]
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            set before_slew [net_load_slew $net]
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
            # A driver that is slow with any load, from its own input or its size, gains nothing from
            # more buffers
            if {[dict exists $tried $net_name] && $before_slew > 0.95 * [dict get $tried $net_name]} {
                puts [format "fix: %s gained too little from its last buffers, %.1f ps left" $net_name $before_slew]
                continue
            }
            set over [dict create]
            foreach pin $pins {
                dict set over [get_full_name [sta::find_pin [lindex $pin 0]]] 1
            }
            set driver_over [dict exists $over [get_full_name [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]]]
            # Loads near the driver stay on it while far ones are buffered, since its own slew then falls
            lassign [iterm_point $driver] dx dy
            set near {}
            set points {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                if {!$driver_over && ![dict exists $over [get_full_name $pin]]} continue
                set point [concat [iterm_point $iterm] [list $pin [[$iterm getInst] getName]]]
                if {abs([lindex $point 0] - $dx) + abs([lindex $point 1] - $dy) > $fix_group_radius / 3.0} {
                    lappend points $point
                } else {
                    lappend near $point
                }
            }
            if {![llength $points]} {
                set points $near
            }
            if {![llength $points]} {
                puts [format "fix: %s is over the target only at ports, %.1f ps left" $net_name $before_slew]
                continue
            }
            dict set tried $net_name $before_slew
            set buffers {}
            foreach placed [split_loads $points $dx $dy $keepouts] {
                lassign $placed group point
                lassign $point x y
                set load_pins [lmap load $group { lindex $load 2 }]
                incr ::fix_buffers
                # The location that the command takes is the cell's lower left corner
                set master [$db findMaster [lindex $fix_buffer_cells 0]]
                set origin [list [expr {$x - [$master getWidth] / 2.0 / $dbu}] [expr {$y - [$master getHeight] / 2.0 / $dbu}]]
                insert_buffer -buffer_cell [lindex $fix_buffer_cells 0] -net [get_nets -of_objects [lindex $load_pins 0]] \
                    -load_pins $load_pins -location $origin -buffer_name fix_$::fix_buffers \
                    -net_name fix_${::fix_buffers}_net
                # The command may add a suffix to the names, so the cell is found by its load
                set out_net [$block findNet [[[sta::sta_to_db_pin [lindex $load_pins 0]] getNet] getName]]
                set buffer_inst [skew_driver $out_net]
                dict set fix_buffer_points [$buffer_inst getName] $point
                lappend buffers [list $buffer_inst $out_net $x $y [llength $group] [group_reach $group $x $y]]
            }
            estimate_net $net
            foreach buffer $buffers {
                estimate_net [lindex $buffer 1]
            }
            foreach buffer $buffers {
                lassign $buffer buffer_inst out_net x y count reach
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
                    [$buffer_inst getName] $best $x $y $net_name $count [llength $points] $reach $before_slew $best_slew \
                    [net_load_slew $net]]
            }
        }
        if {!$buffered} break
    }
    set left [slew_violations $target]
    dict for {net_name pins} $left {
        puts [format "fix: %s still has %d pins over %.0f ps after the slew repair" $net_name [llength $pins] $target]
    }
    return $changed
}

# Buffers of the slew repair after legalisation: how far each moved and how far its loads lie. A
# cell on a macro's halo stops the stage.
proc check_buffers {} {
    global fix_buffer_points fix_group_radius macro_halo
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set halos {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend halos [list [$inst getName] [expr {[$box xMin] / $dbu - $macro_halo}] [expr {[$box yMin] / $dbu - $macro_halo}] \
                [expr {[$box xMax] / $dbu + $macro_halo}] [expr {[$box yMax] / $dbu + $macro_halo}]]
        }
    }
    set moved_most 0.0
    set reach_most 0.0
    set far 0
    dict for {name point} $fix_buffer_points {
        set inst [$block findInst $name]
        lassign [inst_centre $inst] x y
        set moved [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        set moved_most [expr {max($moved_most, $moved)}]
        set points {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                foreach load [[$iterm getNet] getITerms] {
                    if {[$load isInputSignal] && ![dict exists $fix_buffer_points [[$load getInst] getName]]} {
                        lappend points [iterm_point $load]
                    }
                }
            }
        }
        if {[llength $points]} {
            set reach [group_reach $points $x $y]
            set reach_most [expr {max($reach_most, $reach)}]
            if {$reach > $fix_group_radius + 1.0} {
                puts [format "fix: %s moved %.1f um and reaches a load %.1f um away" $name $moved $reach]
                incr far
            }
        }
        set box [$inst getBBox]
        foreach halo $halos {
            lassign $halo macro x0 y0 x1 y1
            if {[$box xMax] / $dbu > $x0 && [$box xMin] / $dbu < $x1 && [$box yMax] / $dbu > $y0 && [$box yMin] / $dbu < $y1} {
                error "fix: $name lies on the halo of $macro"
            }
        }
    }
    puts [format "fix: %d buffers, moved up to %.1f um by legalisation, loads up to %.1f um away, %d over %.0f um" \
        [dict size $fix_buffer_points] $moved_most $reach_most $far $fix_group_radius]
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

# The ECO revision's clock tree is frozen down to each cell's master, so its swaps leave every cell
# that drives a clock net alone
set fix_swap_clock 1
# OpenSTA's is_clock reads false on the tree's output pins here, so the database's net type is used
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Threshold swaps to the margins, as the trim makes them to zero: data cells on setup paths to
# SLVT, the clock cells above the capture to LVT and above the launch to SLVT; data cells on hold
# paths to LVT. A swap keeps every wire.
proc margin_swaps {label} {
    global trim_passes fix_figures fix_swap_clock
    set fix_figures ""
    set swaps [dict create data 0 clock 0 hold 0]
    for {set pass 1} {$pass <= $trim_passes} {incr pass} {
        set swapped 0
        foreach path [failing_paths max SS] {
            lassign $path start end cells
            foreach name $cells {
                set inst [db_inst $name]
                if {$inst eq "NULL" || (!$fix_swap_clock && [drives_clock $inst])} continue
                if {[try_swap $inst SL max [skew_clock_cell $inst]]} {
                    dict incr swaps data
                    incr swapped
                }
            }
            if {!$fix_swap_clock} continue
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
                if {$inst eq "NULL" || (!$fix_swap_clock && [drives_clock $inst])} continue
                if {[try_swap $inst L min [skew_clock_cell $inst]]} {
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
