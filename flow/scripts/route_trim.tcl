# Threshold swaps on the extracted closing ECO: no cell moves and no wire changes

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] useful_skew.tcl]
# The band stage trims its own routed database again and names it
set trim_from [expr {[info exists ::env(TRIM_FROM)] ? $::env(TRIM_FROM) : "route_eco"}]
set trim_to [expr {[info exists ::env(TRIM_TO)] ? $::env(TRIM_TO) : "route_trim"}]
load_stage_corners $trim_from
set_propagated_clock [all_clocks]
# Placement estimates are set first, so that the nets that earlier stages changed and left to the
# fix stage's route are timed with a wire. The nets that the SPEF annotates keep its figures.
estimate_parasitics -placement
foreach corner {SS FF} {
    read_spef -corner $corner $build/$trim_from.spef
}
estimate_unwired
read_sdc $flow_dir/constraints/func.sdc

source [file join [file dirname [info script]] band.tcl]

report_figures "before the trim of $trim_from"
set registers [trim_port_registers]
report_band "before the trim of $trim_from"

# Port registers outside the band limit: the clock cells above an early one go to LVT, nearest
# first, and those above a late one to SLVT
set band_swaps 0
foreach name [dict keys $registers] {
    if {[port_offset $name] <= $trim_band_limit} continue
    set late 0.0
    foreach offset [dict values [port_offsets $name]] {
        if {abs($offset) > abs($late)} {
            set late $offset
        }
    }
    set flavour [expr {$late < 0.0 ? "L" : "SL"}]
    foreach cell [clock_cells_above [[ord::get_db_block] findInst $name]] {
        if {[port_offset $name] <= $trim_band_limit} break
        if {[try_swap $cell $flavour $name 1]} {
            incr band_swaps
        }
    }
    puts [format "trim: port register %s at %.1f ps from the mean" $name [port_offset $name]]
}
report_figures "after the band swaps"
report_band "after the band swaps"

# Setup misses at SS: data cells to SLVT, the clock cells above the capture to LVT and those above
# the launch to SLVT. Hold misses at FF: data cells to LVT.
set swaps [dict create data 0 clock 0 hold 0]
for {set pass 1} {$pass <= $trim_passes} {incr pass} {
    set swapped 0
    foreach path [failing_paths max SS] {
        lassign $path start end cells
        # A gate at a gating check is a clock cell, and takes the clock guards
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
    # With the route left to the fix stage, the band stage repairs hold with delay cells on the same
    # estimates next, far sooner than swaps path by path: in run r36 this pass ran for over an hour
    # on the closing ECO's 15 ps of hold misses.
    foreach path [expr {[route_each_stage] ? [failing_paths min FF] : {}}] {
        foreach name [lindex $path 2] {
            set inst [db_inst $name]
            if {$inst ne "NULL" && [try_swap $inst L min [skew_clock_cell $inst]]} {
                dict incr swaps hold
                incr swapped
            }
        }
    }
    report_figures "trim pass $pass, $swapped swapped"
    lassign [figures] setup - hold
    if {!$swapped || ($setup >= 0.0 && $hold >= 0.0)} break
}
puts "trim: $band_swaps clock cells for the band, [dict get $swaps data] data cells to SLVT, [dict get $swaps clock] clock cells for setup, [dict get $swaps hold] hold cells to LVT"

# A swap can leave the nets of its cell without parasitics, which the figures above then miss
# (review Z1), so the extraction is read again and the figures are taken once more.
report_parasitic_annotation
foreach corner {SS FF} {
    read_spef -corner $corner $build/$trim_from.spef
}
estimate_unwired
report_parasitic_annotation
report_figures "after the trim"
report_band "after the trim"
save_stage $trim_to
