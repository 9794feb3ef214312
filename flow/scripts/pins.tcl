# Pin placement by interface, sourced by the floorplan stage after the macros

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.240

proc ports_of {patterns} {
    set found {}
    foreach pattern $patterns {
        set matched [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} { $term getName } else { continue }
        }]]
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend found {*}$matched
    }
    return $found
}

# Pins in the order given, evenly from one coordinate to the other along a side, each on a track
proc place_side {names side from to} {
    global die_width die_height pin_length pin_layer_horizontal pin_layer_vertical
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {$side in {west east}} {
        set layer $pin_layer_horizontal
        set offset 0.012
        set size [list $pin_length 0.024]
    } else {
        set layer $pin_layer_vertical
        set offset 0.012
        set size [list 0.024 $pin_length]
    }
    set pitch 0.048
    if {$count > 1 && abs($step) < 2 * $pitch} {
        error "[llength $names] pins do not fit on the $side side between $from and $to"
    }
    set i 0
    foreach name $names {
        set along [expr {$offset + round(($from + $i * $step - $offset) / $pitch) * $pitch}]
        switch $side {
            west { set location [list [expr {$pin_length / 2}] $along] }
            east { set location [list [expr {$die_width - $pin_length / 2}] $along] }
            south { set location [list $along [expr {$pin_length / 2}]] }
            north { set location [list $along [expr {$die_height - $pin_length / 2}]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr i
    }
}

set edge_margin 2.0

# Command input: west, upper two thirds; the lower third stays free for the read-request bus of the revision
place_side [ports_of {cmd_tvalid cmd_tready cmd_tdest* cmd_tdata*}] west \
    [expr {$die_height - $edge_margin}] [expr {$die_height / 3.0 + $edge_margin}]

# Host read request: south, west end
place_side [ports_of {rdreq_valid rdreq_ready rdreq_tag* rdreq_len* rdreq_addr*}] south \
    $edge_margin [expr {$rob_x0 - 6.0}]

# Completion stream: each reorder-buffer pair's 128 data bits under that pair, control west of the first pair
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $rob_pairs $pair] channel_x0 channel_x1
    set bits {}
    for {set bit [expr {128 * $pair}]} {$bit < 128 * ($pair + 1)} {incr bit} {
        lappend bits "cpl_data\[$bit\]"
    }
    place_side $bits south [expr {$channel_x0 - $rob_width + 1.0}] [expr {$channel_x1 + $rob_width - 1.0}]
}
place_side [ports_of {cpl_valid cpl_ready cpl_last cpl_err cpl_tag*}] south \
    [expr {$rob_x0 - 4.5}] [expr {$rob_x0 - 1.0}]

# Doorbell: east, north end
set doorbell [ports_of {db_valid db_ready db_qp* db_count*}]
place_side $doorbell east [expr {$die_height - $edge_margin}] [expr {$die_height - $edge_margin - 0.5 * [llength $doorbell]}]

# Capsule output: east, below the doorbell
place_side [ports_of {cap_tvalid cap_tready cap_tlast cap_tuser* cap_tdest* cap_tkeep* cap_tdata*}] east \
    [expr {$die_height - 2 * $edge_margin - 0.5 * [llength $doorbell]}] $edge_margin

# Clock, reset and test: north, centre
set centre [expr {$die_width / 2.0}]
place_side {clk} north $centre $centre
place_side [ports_of {rst_n scan_en test_mode scan_in* scan_out*}] north [expr {$centre + 1.0}] [expr {$centre + 18.0}]

# Every port placed
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}
