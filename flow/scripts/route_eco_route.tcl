# Route of the closing ECO, in a session read from its DEF

source [file join [file dirname [info script]] setup.tcl]
# The band stage routes its change with the same sessions under its own name
set route_stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "route_eco"}]
read_abstracts
read_def $build/${route_stage}_held.def
read_guides $build/${route_stage}_patch.guide
set block [ord::get_db_block]

# The ECO revision's make rule sets its own holding
foreach name {eco_route_hold eco_neighbour_square} {
    if {[info exists ::env([string toupper $name])]} {
        set $name $::env([string toupper $name])
    }
}

# Patch rectangles of the routed nets
# The wire decoder gives a patch no rectangle in Tcl, so they are read from the DEF.
set patch_file $build/${route_stage}_patches.txt
puts [exec $::env(PYTHON_EXE) $flow_dir/scripts/def_routing.py patches $build/${route_stage}_held.def $patch_file]
set patches [dict create]
set file [open $patch_file]
while {[gets $file line] >= 0} {
    # split, not list access, so that net names keep their backslashes
    set fields [split $line " "]
    dict lappend patches [lindex $fields 0] {*}[lrange $fields 1 end]
}
close $file

# Every routed net becomes special wiring with its own shapes, which the router keeps as they are.
# On the database itself the router wrote its access points back into held pins and crashed
# (signal 11 in dbITerm::setAccessPoint), so this session starts from the DEF.
proc hold_net {net} {
    global patches
    set tech [[ord::get_db] getTech]
    set wire [$net getWire]
    set special [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set path_start 1
    set patch_ops 0
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set path_start 1
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            # the first point of a path starts it and has no shape
            if {$path_start} {
                set path_start 0
                continue
            }
            set shape [$wire getShape [$decoder getJunctionId]]
            set box [$shape getBox]
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set shape [$wire getShape [$decoder getJunctionId]]
            lassign [$shape getViaXY] x y
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            odb::dbSBox_create $special $via $x $y NONE
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            incr patch_ops
        }
    }
    set rectangles [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
    if {$patch_ops != [llength $rectangles] / 5} {
        error "[$net getName]: $patch_ops patches in the wire, [expr {[llength $rectangles] / 5}] in the DEF"
    }
    foreach {layer x1 y1 x2 y2} $rectangles {
        odb::dbSBox_create $special [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    foreach iterm [$net getITerms] {
        $iterm setSpecial
    }
    $net setSpecial
    $net clearGuides
}

# Nets near the ones to route stay as they are, since the router leaves some spacing rules
# unchecked against held wiring: in run r24 three new M3 line ends stood corner to corner with held
# ones (M3.S.6 at sign-off). A net is near where one of its guides falls in a square of the grid
# below that a guide of a net to route touches.
set open {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $net
    }
}
# With holding off, every routed net stays as it is and the router checks every rule among them.
# A square of 0 holds every routed net.
set square [expr {round($eco_neighbour_square * [$block getDbUnitsPerMicron])}]
set find_neighbours [expr {$eco_route_hold && $square > 0}]
proc guide_squares {net square} {
    set keys {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        for {set x [expr {[$box xMin] / $square}]} {$x <= [$box xMax] / $square} {incr x} {
            for {set y [expr {[$box yMin] / $square}]} {$y <= [$box yMax] / $square} {incr y} {
                lappend keys $x,$y
            }
        }
    }
    return $keys
}
set near_squares [dict create]
foreach net [expr {$find_neighbours ? $open : {}}] {
    foreach key [guide_squares $net $square] {
        dict set near_squares $key 1
    }
}
set held 0
set neighbours {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set near [expr {!$eco_route_hold}]
    foreach key [expr {$find_neighbours ? [guide_squares $net $square] : {}}] {
        if {[dict exists $near_squares $key]} {
            set near 1
            break
        }
    }
    if {$near} {
        lappend neighbours $net
    } else {
        hold_net $net
        incr held
    }
}
puts "ECO route: $held nets held, [llength $neighbours] kept as routed nets, [llength $open] to route"

# With holding off, every net is routed again from its guides
# Kept as routed, the other nets' wires kept the router out of its guide and stubborn tile passes.
# Run r32's route of 297 changed nets stalled at 249 violations for 60 iterations that way, as route
# repair's route had in run r31.
if {!$eco_route_hold} {
    foreach net $neighbours {
        odb::dbWire_destroy [$net getWire]
    }
    puts "ECO route: wires of [llength $neighbours] kept nets removed"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# A pin without access point (DRT-1231) on a net that the change did not touch stopped this route in
# run r32; the shared procedure takes that net's wires off and routes again.
detailed_route_change $build/${route_stage}_drc.rpt

set unrouted [lmap net [concat $open $neighbours] { if {[$net getWire] eq "NULL"} { $net getName } else continue }]
if {[llength $unrouted]} {
    error "held route left [llength $unrouted] nets without wires, such as [lindex $unrouted 0]"
}
# The router returns normally with violations left, and against held wiring it cannot mend them.
if {[file size $build/${route_stage}_drc.rpt] > 0} {
    error "held route left violations, listed in $build/${route_stage}_drc.rpt"
}

# The routed and the near nets are spliced back, since the router may have changed either
set file [open $build/${route_stage}_nets.txt w]
foreach net [concat $open $neighbours] {
    puts $file [$net getName]
}
close $file
write_def $build/${route_stage}_routed.def
