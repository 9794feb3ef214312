# Path figures, the port-register band as sign-off measures it, and guarded cell swaps on the
# extracted database, shared by the trim and band stages. Sourced once the design, its parasitics
# and the functional constraints are loaded; it takes the means and finds the trunk then.

# LVT and SLVT cells share footprint and pins, so a swap keeps every wire, and the parasitics of
# the closing ECO's extraction still hold.
proc flavour_master {inst flavour} {
    if {![regexp {^(.*)_ASAP7_75t_(S?L)$} [[$inst getMaster] getName] -> base current] || $current eq $flavour} {
        return NULL
    }
    [ord::get_db] findMaster ${base}_ASAP7_75t_$flavour
}

# Worst and total negative slack of one side (ps), from the paths themselves. After a single swap
# on run r25's layout the tool's own worst slack read -614.4 ps, and its total -1,261.7 ps, while
# the worst path still had -17.8 ps, so neither is used here.
proc side_figures {side} {
    set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    if {![llength $paths]} {
        set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst 1e6
    set total 0.0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
        }
    }
    list $worst $total
}

proc figures {} {
    concat [side_figures max] [side_figures min]
}

proc report_figures {label} {
    lassign [figures] setup setup_total hold hold_total
    puts [format "%s: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
        $label $setup $setup_total $hold $hold_total]
}

# Port-register band as sign-off measures it
# A register's latency is midway between its early and late clock arrival at each corner, and the
# mean is taken over every register but the clock gates and macros, by the same procedure that the
# SDC's port budgets use. The closing ECO's own measure takes the late arrival at SS against the
# mean of the late arrivals, and it leaves out the registers at the scan ports, which sign-off
# counts. On run r25 it read 45.7 ps at SS where sign-off found 67.6 ps, at a scan-out register.
# The means are taken once, since one cell moves the mean of 26,000 registers by a fraction of a
# picosecond, and a cell above every register then keeps its offsets.
set clock_name [get_name [lindex [all_clocks] 0]]
lassign [::clock_arrival::measure $clock_name] - - band_means
# The arrivals are read from the timing graph, which a swap or its undo leaves stale until the
# timing is updated: an offset read after an undo gave the trial's figure.
proc port_offsets {name} {
    global band_means clock_name
    sta::find_timing
    set vertex [lindex [[sta::find_pin $name/CLK] vertices] 0]
    set rising [::clock_arrival::at_vertex $vertex rise 1]
    set offsets {}
    if {![dict exists $rising $clock_name]} {
        return $offsets
    }
    dict for {corner time} [dict get $rising $clock_name] {
        dict set offsets $corner [expr {1e12 * ($time - [dict get $band_means $corner])}]
    }
    return $offsets
}
proc port_offset {name} {
    set worst 0.0
    foreach offset [dict values [port_offsets $name]] {
        set worst [expr {max($worst, abs($offset))}]
    }
    return $worst
}

# Registers on port paths, scan ports included, but not the reset, which only a maximum delay times
proc trim_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|scan_en|test_mode)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set registers [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![skew_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] 1
        }
    }
    return $registers
}

proc report_band {label} {
    global registers band_means
    set worst 0.0
    set worst_name ""
    set over 0
    foreach name [dict keys $registers] {
        set offset [port_offset $name]
        if {$offset > $worst} {
            set worst $offset
            set worst_name $name
        }
        if {$offset > 50.0} {
            incr over
        }
    }
    puts [format "%s: port registers up to %.1f ps from the mean (%s), %d of %d over 50 ps; means %s" $label \
        $worst $worst_name $over [dict size $registers] [dict map {corner time} $band_means {format %.1f [expr {1e12 * $time}]}]]
}

# Port registers that a clock cell's swap can move, with their offsets. The swap changes the load on
# the cell's input net as well, so its siblings count.
proc offsets_below {inst} {
    global registers
    set offsets [dict create]
    set net [[$inst findITerm [expr {[skew_gate $inst] ? "CLK" : "A"}]] getNet]
    foreach name [skew_sinks_below $net] {
        if {[dict exists $registers $name]} {
            dict set offsets $name [port_offset $name]
        }
    }
    return $offsets
}

proc output_slew {inst} {
    set worst 0.0
    foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]] -filter "direction == output"] {
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
            set worst [expr {max($worst, [get_property $load slew_max])}]
        }
    }
    return $worst
}

# A swap stays where it mends its goal, the total negative slack of setup (max) or hold (min) or
# the offset of one port register, and no figure of setup or hold gets worse, but for a worst
# slack that stays at or above zero. A clock cell also keeps every port register below it within
# the band limit (or where it was) and the slew at its loads within the limit at SS.
proc try_swap {inst flavour goal clock} {
    set master [flavour_master $inst $flavour]
    if {$master eq "NULL"} {
        return 0
    }
    try_master $inst $master $goal $clock
}

# The same for any master with the cell's pins; one of another footprint leaves the cell's wires
# to a route.
proc try_master {inst master goal clock} {
    global trim_band_limit eco_band_slew
    set old [$inst getMaster]
    set before [figures]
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
    } elseif {$clock} {
        refresh_means
    }
    return $keep
}

# The means again after a kept clock swap, which moves them by a fraction of a picosecond
proc refresh_means {} {
    global clock_name band_means
    lassign [::clock_arrival::measure $clock_name] - - band_means
}

# Clock cells above a register's clock pin, nearest first. The walk stops below the trunk, the cells
# that clock every sink: a swap there moves every register and the mean alike, so it changes no
# figure that sign-off reads, while the fixed means of the guard would see every register move.
proc clock_cells_above {inst} {
    global trunk
    set cells {}
    set iterm [$inst findITerm CLK]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    while {$net ne "NULL"} {
        set driver [skew_driver $net]
        if {$driver eq "NULL" || ![skew_clock_cell $driver] || [dict exists $trunk [$driver getName]]} break
        lappend cells $driver
        set net [[$driver findITerm [expr {[skew_gate $driver] ? "CLK" : "A"}]] getNet]
    }
    return $cells
}

# Trunk: from the clock port, each cell that is the only load of its input net
set trunk [dict create]
set net [[[ord::get_db_block] findBTerm [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]] getNet]
while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { $iterm getInst } else continue }]
    if {[llength $loads] != 1 || ![skew_clock_cell [lindex $loads 0]]} break
    set cell [lindex $loads 0]
    dict set trunk [$cell getName] 1
    set net [[$cell findITerm [expr {[skew_gate $cell] ? "GCLK" : "Y"}]] getNet]
}
puts "trim: trunk [dict keys $trunk]"

# Failing paths: startpoint, endpoint and the data cells between them. The path objects die at the
# next search, so everything is taken out first.
proc failing_paths {side corner} {
    global trim_paths
    set paths {}
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count $trim_paths -endpoint_path_count 1 -slack_max 0] {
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

proc pin_cell {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_full_name [get_cells -of_objects $pin]
}

proc db_inst {name} {
    if {$name eq ""} {
        return NULL
    }
    set cell [sta::find_instance $name]
    if {$cell eq "" || $cell eq "NULL"} {
        return NULL
    }
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
        return NULL
    }
    return $inst
}

