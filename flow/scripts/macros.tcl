# Macro placement, sourced by the floorplan stage
# All SRAM pins sit on the macro's west edge (M4), so a mirrored macro (MY) has them on its east edge.

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_x1 - $core_x0}]

# place_macro puts macros on the 48 nm M4 pitch, so edges are snapped inwards first.
set macro_grid 0.048
set south_y [expr {ceil($core_y0 / $macro_grid) * $macro_grid}]

proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no instance of $master in the netlist"
    }
    return [lsort -dictionary $found]
}

proc macro_size {master} {
    set cell [[ord::get_db] findMaster $master]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Reorder buffer: four facing pairs flush with the south edge, pins into a channel that the completion lanes enter
# The pairs stand back to back at the halo and end short of the east edge, so that the read address from the order unit spans as little of the die as it can and the packer sits over the row.
set rob [macros_of fakeregfile_128x64]
if {[llength $rob] != 8} {
    error "expected 8 reorder-buffer macros, found [llength $rob]"
}
lassign [macro_size fakeregfile_128x64] rob_width rob_height
set pair_width [expr {2 * $rob_width + $rob_channel}]
set pair_pitch [expr {$pair_width + $rob_gap}]
set rob_x1 [expr {floor(($core_x1 - $rob_east_margin) / $macro_grid) * $macro_grid}]
set rob_x0 [expr {$rob_x1 - 3 * $pair_pitch - $pair_width}]
set rob_pairs {}
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$rob_x0 + $pair * $pair_pitch}]
    place_macro -macro_name [lindex $rob [expr {2 * $pair}]] -location [list $x $south_y] -orientation MY
    place_macro -macro_name [lindex $rob [expr {2 * $pair + 1}]] \
        -location [list [expr {$x + $rob_width + $rob_channel}] $south_y] -orientation R0
    lappend rob_pairs [list [expr {$x + $rob_width}] [expr {$x + $rob_width + $rob_channel}]]
}

# Region table: a facing pair flush with the north edge, west of centre, with the range compares in its channel
set region [macros_of fakeram7_64x256]
lassign [macro_size fakeram7_64x256] region_width region_height
set region_x [expr {$core_x0 + 0.48 * $core_width - 2 * $region_width - $region_channel}]
set region_y [expr {floor(($core_y1 - $region_height) / $macro_grid) * $macro_grid}]
if {$region_x < $core_x0 + 10.0} {
    error "the region table does not fit west of centre"
}
place_macro -macro_name [lindex $region 0] -location [list $region_x $region_y] -orientation MY
place_macro -macro_name [lindex $region 1] \
    -location [list [expr {$region_x + $region_width + $region_channel}] $region_y] -orientation R0

# Descriptor ring: a facing pair above the west end of the reorder buffer, between fetch and the ordering unit
set ring [macros_of fakeram_256x64]
lassign [macro_size fakeram_256x64] ring_width ring_height
set ring_x [expr {$core_x0 + 0.04 * $core_width}]
set ring_y [expr {$south_y + $rob_height + $macro_gap}]
place_macro -macro_name [lindex $ring 0] -location [list $ring_x $ring_y] -orientation MY
place_macro -macro_name [lindex $ring 1] \
    -location [list [expr {$ring_x + $ring_width + $ring_channel}] $ring_y] -orientation R0
set ring_x1 [expr {$ring_x + 2 * $ring_width + $ring_channel}]

# Queue-pair contexts: over the east ring macro, under the west region macro, pins west towards ingress
# It stays clear of the mouth of the region channel, where the compare results leave for the slots.
set context [macros_of fakeram7_128x64]
lassign [macro_size fakeram7_128x64] context_width context_height
place_macro -macro_name [lindex $context 0] \
    -location [list [expr {$ring_x1 - $ring_width}] [expr {$region_y - $macro_gap - $context_height}]] -orientation R0

# Fixed for the placers; the halos are cut out of the rows with the taps
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
