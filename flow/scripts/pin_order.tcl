# Pin orders of the base and ECO revisions, from the placement rules by interface

source [file join [file dirname [info script]] setup.tcl]

read_libraries SS
read_abstracts
read_verilog $build/synth.v
link_design quinault_sqp

# Outline and macros as in the floorplan stage
# The channels under the reorder pairs set the completion lanes, so the macros are placed first.
source $flow_dir/scripts/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $flow_dir/scripts/macros.tcl

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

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

# First track and pitch of a layer across its preferred direction
proc track_grid {layer_name} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([lindex $tracks 0]) / $dbu}] [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]]
}

# Pins in the order given, evenly from one coordinate to the other along a side, each on a track
proc place_side {order names side from to} {
    upvar #0 $order pins
    global pin_layer_horizontal pin_layer_vertical
    set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    lassign [track_grid $layer] offset pitch
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0.0}]
    if {$count > 1 && abs($step) < 2 * $pitch} {
        error "$count pins do not fit on the $side side between $from and $to"
    }
    set i 0
    foreach name $names {
        if {[info exists pins($name)]} {
            error "port $name is placed twice"
        }
        set pins($name) [list $side $layer [expr {$offset + round(($from + $i * $step - $offset) / $pitch) * $pitch}]]
        incr i
    }
}

set edge_margin 2.0

# Command input: west, upper two thirds; the lower third stays free for the read-request bus of the revision
place_side base [ports_of {cmd_tvalid cmd_tready cmd_tdest* cmd_tdata*}] west \
    [expr {$die_height - $edge_margin}] [expr {$die_height / 3.0 + $edge_margin}]

# Host read request: south, west end
set read_request [ports_of {rdreq_valid rdreq_ready rdreq_tag* rdreq_len* rdreq_addr*}]
place_side base $read_request south $edge_margin [expr {$rob_x0 - 6.0}]

# Completion stream: each reorder-buffer pair's 128 data bits under that pair, control west of the first pair
for {set pair 0} {$pair < 4} {incr pair} {
    lassign [lindex $rob_pairs $pair] channel_x0 channel_x1
    set bits {}
    for {set bit [expr {128 * $pair}]} {$bit < 128 * ($pair + 1)} {incr bit} {
        lappend bits "cpl_data\[$bit\]"
    }
    place_side base $bits south [expr {$channel_x0 - $rob_width + 1.0}] [expr {$channel_x1 + $rob_width - 1.0}]
}
place_side base [ports_of {cpl_valid cpl_ready cpl_last cpl_err cpl_tag*}] south \
    [expr {$rob_x0 - 4.5}] [expr {$rob_x0 - 1.0}]

# Doorbell: east, north end
set doorbell [ports_of {db_valid db_ready db_qp* db_count*}]
place_side base $doorbell east [expr {$die_height - $edge_margin}] [expr {$die_height - $edge_margin - 0.5 * [llength $doorbell]}]

# Capsule output: east, below the doorbell
place_side base [ports_of {cap_tvalid cap_tready cap_tlast cap_tuser* cap_tdest* cap_tkeep* cap_tdata*}] east \
    [expr {$die_height - 2 * $edge_margin - 0.5 * [llength $doorbell]}] $edge_margin

# Clock, reset and test: north, centre
set centre [expr {$die_width / 2.0}]
place_side base {clk} north $centre $centre
place_side base [ports_of {rst_n scan_en test_mode scan_in* scan_out*}] north [expr {$centre + 1.0}] [expr {$centre + 18.0}]

foreach term [$block getBTerms] {
    if {![info exists base([$term getName])]} {
        error "port [$term getName] has no place"
    }
}

# ECO revision: the read request moves to the lower third of the west edge
# The bus keeps its order from the south-west corner, where its registers sit.
array set eco [array get base]
foreach name $read_request {
    unset eco($name)
}
place_side eco $read_request west $edge_margin [expr {$die_height / 3.0 - $edge_margin}]

# One row a port, by edge and then position
proc write_order {order path revision} {
    upvar #0 $order pins
    global dbu
    set rows {}
    foreach name [array names pins] {
        lassign $pins($name) side layer along
        lappend rows [list [lsearch {west east south north} $side] $name $side $layer [expr {round($along * $dbu)}]]
    }
    set rows [lsort -integer -index 0 [lsort -integer -index 4 $rows]]
    set file [open $path.tmp w]
    puts $file "# quinault_sqp pin order, $revision revision"
    puts $file "# Generated by flow/scripts/pin_order.tcl from the synthesized netlist. Rebuild both revisions"
    puts $file "# with make pin-orders."
    puts $file "# Port, edge, layer and the pin centre along the edge in um (y on west and east, x on south and north)"
    foreach row $rows {
        lassign $row rank name side layer along
        puts $file [format "%-16s %-5s %-3s %9.3f" $name $side $layer [expr {double($along) / $dbu}]]
    }
    close $file
    file rename -force $path.tmp $path
    puts "Pin order: [llength $rows] ports written to $path"
}

file mkdir $flow_dir/pins
write_order base $flow_dir/pins/quinault_sqp.pins base
write_order eco $flow_dir/pins/quinault_sqp_eco.pins ECO
