# Useful skew on the routed tree

# The routed tree clocks some capturing sinks well before the registers that launch into them: the
# reorder macros 5 to 7 about 60 ps early, and every clock gate by the depth of the tree below it.
# A sink whose inputs miss setup at SS gets delay cells at its clock input while the paths that it
# launches keep their margin and its inputs keep enough hold at FF for the hold repair to mend.
# Timing is updated after each cell, and a cell that breaks a guard is taken out again. The nets of
# the new cells have no parasitics until the route after the repair.

proc skew_clock_cell {inst} {
    regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

proc skew_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# Registers, macros and gates below a clock net
proc skew_sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[skew_clock_cell $inst]} {
            if {[skew_gate $inst]} {
                lappend sinks [$inst getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[skew_sinks_below [$output getNet]]
                }
            }
        } else {
            lappend sinks [$inst getName]
        }
    }
    return $sinks
}

proc skew_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Worst slack in ps, or a large number where nothing is timed
proc skew_worst {args} {
    set paths [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $paths]} {
        return 1e6
    }
    get_property [lindex $paths 0] slack
}

# Late arrival at SS (max) or early arrival at FF (min) of a pin or pin name
proc skew_arrival {pin side} {
    if {![string match *_p_Pin $pin]} {
        set pin [sta::find_pin $pin]
    }
    get_property $pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
}

proc skew_data_pins {sinks} {
    set pins {}
    foreach sink $sinks {
        foreach pin [get_pins -of_objects [sta::find_instance $sink] -filter "direction == input"] {
            if {![get_property $pin is_clock]} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# An element is a clock input that takes the cells, with the pins that it captures at, split into
# those with setup to spare for hold buffers and the rest, and the cells that it launches from.
proc skew_element {inst pin_name} {
    global useful_skew_rich_setup
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        set clock_pins {}
        set rich {}
        set data_pins {}
        foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend clock_pins $pin
            } elseif {[skew_worst -path_delay max -corner SS -to $pin] >= $useful_skew_rich_setup} {
                lappend rich $pin
            } else {
                lappend data_pins $pin
            }
        }
        # An HB4 driving the macro's clock pins directly adds about 360 ps at SS, so the cells go
        # ahead of the macro's own clock buffer where it drives nothing else.
        set net [sta::sta_to_db_net [get_nets -of_objects [lindex $clock_pins 0]]]
        set driver [skew_driver $net]
        if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
            set own 1
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
                    set own 0
                }
            }
            if {$own} {
                set clock_pins [list [sta::find_pin [$driver getName]/A]]
            }
        }
        return [list macro $name $clock_pins $data_pins $rich [list $name]]
    }
    if {[skew_gate $inst] && $pin_name eq "ENA"} {
        return [skew_cell_element $inst]
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        return {}
    }
    set driver [skew_driver [$clock_pin getNet]]
    if {$driver eq "NULL"} {
        return {}
    }
    skew_cell_element $driver
}

# The element of a clock buffer or gate: its input, and every sink below it
proc skew_cell_element {cell} {
    set name [$cell getName]
    if {[regexp {^u_[a-z]+\.u_gate\.u_icg$} $name]} {
        # Root gates carry a whole unit
        return {}
    }
    set gate [skew_gate $cell]
    set sinks [skew_sinks_below [[$cell findITerm [expr {$gate ? "GCLK" : "Y"}]] getNet]]
    set data_pins [skew_data_pins $sinks]
    if {$gate} {
        lappend data_pins [sta::find_pin $name/ENA]
        return [list gate $name [list [sta::find_pin $name/CLK]] $data_pins {} $sinks]
    }
    list leaf $name [list [sta::find_pin $name/A]] $data_pins {} $sinks
}

# Registers on port paths (the gates on them are no sinks of the tree's band)
proc skew_port_registers {} {
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(rst_n|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^scan_out} [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set registers [dict create]
    foreach cell [concat [get_fanout -from $inputs -endpoints_only -flat -only_cells] \
            [get_fanin -to $outputs -startpoints_only -flat -only_cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![skew_gate $inst] && [$inst findITerm CLK] ne "NULL"} {
            dict set registers [$inst getName] 1
        }
    }
    return $registers
}

# Mean clock arrival of every register, late at SS or early at FF
proc skew_mean {side} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock_pins] {
        if {[skew_gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} continue
        set total [expr {$total + [skew_arrival $pin $side]}]
        incr count
    }
    expr {$total / max(1, $count)}
}

# Earliest and latest port register arrival among the sinks
proc skew_port_span {registers sinks {side max}} {
    set earliest 1e6
    set latest -1e6
    foreach sink $sinks {
        if {[dict exists $registers $sink]} {
            set arrival [skew_arrival $sink/CLK $side]
            set earliest [expr {min($earliest, $arrival)}]
            set latest [expr {max($latest, $arrival)}]
        }
    }
    list $earliest $latest
}

# Port-register band at SS and FF, in the figures of this session
proc skew_report_band {label registers} {
    foreach side {max min} corner {SS FF} {
        set mean [skew_mean $side]
        set worst 0.0
        set worst_name ""
        set over 0
        foreach name [dict keys $registers] {
            set off [expr {abs([skew_arrival $name/CLK $side] - $mean)}]
            if {$off > $worst} {
                set worst $off
                set worst_name $name
            }
            if {$off > 50.0} {
                incr over
            }
        }
        puts [format "%s: port registers at %s up to %.1f ps from the mean of %.1f ps (%s), %d of %d over 50 ps" \
            $label $corner $worst $mean $worst_name $over [dict size $registers]]
    }
}

# Whether the element's guards hold; the reason where one fails
proc skew_guard {element registers mean} {
    global useful_skew_launch_margin useful_skew_hold_floor useful_skew_macro_hold_floor useful_skew_port_band \
        useful_skew_eco_outputs useful_skew_eco_margin
    lassign $element kind name clock_pins data_pins rich launch_cells
    set from [lmap cell $launch_cells {sta::find_instance $cell}]
    set launch [skew_worst -path_delay max -corner SS -from $from]
    if {$launch < $useful_skew_launch_margin} {
        return [format "launch %.1f ps" $launch]
    }
    # The ECO revision tightens these outputs by 100 ps and freezes the tree
    set eco_ports [get_ports -quiet $useful_skew_eco_outputs]
    if {[llength $eco_ports]} {
        set eco [skew_worst -path_delay max -corner SS -from $from -to $eco_ports]
        if {$eco < $useful_skew_eco_margin} {
            return [format "ECO output launch %.1f ps" $eco]
        }
    }
    set hold [skew_worst -path_delay min -corner FF -to $data_pins]
    if {$hold < $useful_skew_hold_floor} {
        return [format "hold %.1f ps" $hold]
    }
    # A macro's inputs with setup to spare carry hold buffers at no cost
    if {[llength $rich]} {
        set hold [skew_worst -path_delay min -corner FF -to $rich]
        if {$hold < $useful_skew_macro_hold_floor} {
            return [format "hold %.1f ps at inputs with setup to spare" $hold]
        }
    }
    set latest [lindex [skew_port_span $registers $launch_cells] 1]
    if {$latest > $mean + $useful_skew_port_band} {
        return [format "port register at %.1f ps" $latest]
    }
    return ""
}

# One cell ahead of the clock pins
proc skew_insert {pins cell} {
    global skew_cells
    set first [lindex $pins 0]
    set late_before [skew_arrival $first max]
    set early_before [skew_arrival $first min]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $first]] getLocation] x y
    incr skew_cells
    set name skew_$skew_cells
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $first] \
        -load_pins $pins -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name $name -net_name ${name}_net
    # The command may add a suffix to the names, so the cell is found by its load
    set name [[skew_driver [[sta::sta_to_db_pin $first] getNet]] getName]
    list $name [expr {[skew_arrival $first max] - $late_before}] [expr {[skew_arrival $first min] - $early_before}]
}

# Undo of skew_insert: the loads go back to the cell's input net
proc skew_remove {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Cells at one element until its captures have their margin or a guard stops it. A miss of up to
# the fine limit takes the fine cell, and a refused coarse cell is tried once as a fine one.
proc skew_delay {element registers mean target} {
    global useful_skew_cell useful_skew_fine_cell useful_skew_fine_limit useful_skew_max_cells
    lassign $element kind name clock_pins data_pins
    set added 0
    set cell ""
    while {$added < $useful_skew_max_cells} {
        set miss [expr {[dict get $target measure] eq "capture" ?
            [dict get $target margin] - [skew_worst -path_delay max -corner SS -to $data_pins] :
            [dict get $target margin] - [lindex [skew_port_span $registers [lindex $element 5]] 0]}]
        if {$miss <= 0} break
        if {$cell eq ""} {
            set cell [expr {$miss > $useful_skew_fine_limit ? $useful_skew_cell : $useful_skew_fine_cell}]
        }
        lassign [skew_insert $clock_pins $cell] inserted late early
        set reason [skew_guard $element $registers $mean]
        if {$reason ne ""} {
            skew_remove $inserted
            if {$cell eq $useful_skew_cell} {
                set cell $useful_skew_fine_cell
                continue
            }
            puts "useful skew: $kind $name stops at $reason"
            break
        }
        incr added
        puts [format "useful skew: %s %s, miss %.1f ps, %s adds %.1f ps at SS, %.1f at FF" $kind $name $miss $cell $late $early]
        set cell ""
    }
    return $added
}

proc useful_skew {} {
    global useful_skew_capture_margin useful_skew_port_band skew_cells
    set block [ord::get_db_block]
    set skew_cells 0
    set registers [skew_port_registers]
    skew_report_band "before useful skew" $registers

    # Sinks behind the failing endpoints, worst first
    # The path objects die at the next search, so the endpoints are taken out first.
    set ends {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {![get_property $pin is_port]} {
            lappend ends $pin
        }
    }
    set elements [dict create]
    foreach pin $ends {
        set element [skew_element [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin lib_pin_name]]
        if {[llength $element] && ![dict exists $elements [lindex $element 1]]} {
            dict set elements [lindex $element 1] $element
        }
    }
    set mean [skew_mean max]
    set moved 0
    set kept 0
    dict for {key element} $elements {
        set added [skew_delay $element $registers $mean [dict create measure capture margin $useful_skew_capture_margin]]
        if {$added} {
            incr moved
            incr kept $added
        }
    }
    puts "useful skew: $kept cells at $moved of [dict size $elements] clock inputs behind setup misses"

    # Port registers early of the band
    set mean [skew_mean max]
    set drivers [dict create]
    foreach name [dict keys $registers] {
        if {[skew_arrival $name/CLK max] < $mean - $useful_skew_port_band} {
            set driver [skew_driver [[[$block findInst $name] findITerm CLK] getNet]]
            if {$driver ne "NULL"} {
                dict set drivers [$driver getName] 1
            }
        }
    }
    set kept 0
    foreach driver [dict keys $drivers] {
        set element [skew_cell_element [$block findInst $driver]]
        if {[llength $element]} {
            incr kept [skew_delay $element $registers $mean [dict create measure band margin [expr {$mean - $useful_skew_port_band}]]]
        }
    }
    puts "useful skew: $kept cells for port registers before the band"
    skew_report_band "after useful skew" $registers
}

# Launches ahead of the misses that are left
# A miss that the delays could not mend can take its launch earlier instead: the nearest tree delay
# cell above the launching register is swapped for a buffer, as long as the miss gains, every
# capture below that cell keeps its margin, the paths launched below it keep the hold floor at FF,
# and no port register below it moves before the band.
proc skew_advance {} {
    global useful_skew_fine_cell useful_skew_capture_margin useful_skew_hold_floor useful_skew_port_band
    set buffer [[ord::get_db] findMaster $useful_skew_fine_cell]
    set registers [skew_port_registers]
    set mean [skew_mean max]
    set tried [dict create]
    set swapped 0
    set paths {}
    foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        lappend paths [list [get_property $path startpoint] [get_property $path endpoint] [get_property $path slack]]
    }
    foreach path $paths {
        lassign $path start end slack
        if {[get_property $start is_port]} continue
        set cell [sta::sta_to_db_inst [get_cells -of_objects $start]]
        set clock_pin [$cell findITerm CLK]
        if {[[$cell getMaster] isBlock]} {
            foreach pin [get_pins -of_objects [get_cells -of_objects $start] -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    set clock_pin [sta::sta_to_db_pin $pin]
                }
            }
        }
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue

        # Nearest delay cell of the tree above the register
        set delay NULL
        set net [$clock_pin getNet]
        while {$net ne "NULL"} {
            set driver [skew_driver $net]
            if {$driver eq "NULL" || ![skew_clock_cell $driver]} break
            if {[string match HB* [[$driver getMaster] getName]] && ![string match skew_* [$driver getName]]} {
                set delay $driver
                break
            }
            set net [[$driver findITerm [expr {[skew_gate $driver] ? "CLK" : "A"}]] getNet]
        }
        if {$delay eq "NULL" || [dict exists $tried [$delay getName]]} continue
        dict set tried [$delay getName] 1

        set sinks [skew_sinks_below [[$delay findITerm Y] getNet]]
        set probe [sta::find_pin [$delay getName]/Y]
        set late_before [skew_arrival $probe max]
        set early_before [skew_arrival $probe min]
        set master [$delay getMaster]
        $delay swapMaster $buffer
        set late [expr {$late_before - [skew_arrival $probe max]}]
        set early [expr {$early_before - [skew_arrival $probe min]}]
        # A capture below the same cell moves with the launch
        set gain [expr {[skew_worst -path_delay max -corner SS -to $end] - $slack}]
        set capture [skew_worst -path_delay max -corner SS -to [skew_data_pins $sinks]]
        set hold [skew_worst -path_delay min -corner FF -from [lmap sink $sinks {sta::find_instance $sink}]]
        set earliest [lindex [skew_port_span $registers $sinks] 0]
        if {$gain < 10.0 || $capture < $useful_skew_capture_margin || $hold < $useful_skew_hold_floor
                || $earliest < $mean - $useful_skew_port_band} {
            $delay swapMaster $master
            continue
        }
        incr swapped
        puts [format "useful skew: %s above %s swapped, launch %.1f ps earlier at SS, %.1f at FF, miss %.1f ps gains %.1f, captures below %.1f ps, hold below %.1f ps" \
            [$delay getName] [$cell getName] $late $early $slack $gain $capture $hold]
    }
    puts "useful skew: $swapped tree delay cells swapped for earlier launches"
    skew_report_band "after the swaps" $registers
}

# One route after the post-route edits
# The route repair, the closing ECO, the trim and the band stage edit the detailed route on its
# extraction and leave the nets that they change with their new guides and no wires. The fix stage
# then routes the whole die once from its guides, and its extraction times the swaps to the
# margins. Each of those stages routed the whole die from its guides on its own in runs r31 to r34,
# some 45 minutes to an hour each. FLOW_ROUTE_EACH_STAGE=1 on make's command line brings that back.
proc route_each_stage {} {
    expr {[info exists ::env(FLOW_ROUTE_EACH_STAGE)] && $::env(FLOW_ROUTE_EACH_STAGE) eq "1"}
}

# A stage that leaves its route to the fix stage saves its database, and its extraction is the one
# that it read, under its own name, with nets that it changed timed by placement estimates after it.
proc defer_route {stage spef_from} {
    global build
    check_placement
    global_connect
    save_stage $stage
    file copy -force $build/$spef_from.spef $build/$stage.spef
    # A copy keeps its source's date, which make would then take for an old result
    file mtime $build/$stage.spef [clock seconds]
    file delete $build/${stage}_patch.def
    set unwired 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unwired
        }
    }
    puts "$stage: route left to the fix stage, $unwired nets without wires; extraction of $spef_from kept"
}

# The extraction passed on still holds the old wire of a net whose loads moved to a new cell, and
# leaves out the new cell's input, so every net without wires is estimated again from placement
# after each read of it. The estimates must be set up first (estimate_parasitics -placement).
proc estimate_unwired {} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            est::estimate_parasitic_net [sta::find_net [$net getName]]
            incr nets
        }
    }
    puts "$nets nets without wires timed on placement estimates"
}
