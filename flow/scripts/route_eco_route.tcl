# Held route of the closing ECO, in a session read from the patched DEF

source [file join [file dirname [info script]] setup.tcl]
read_abstracts
read_def $build/route_eco_held.def
read_guides $build/route_eco_patch.guide
set block [ord::get_db_block]

# Patch rectangles of the routed nets
# The wire decoder gives a patch no rectangle in Tcl, so they are read from the DEF.
set patch_file $build/route_eco_patches.txt
puts [exec $::env(PYTHON_EXE) $flow_dir/scripts/def_routing.py patches $build/route_eco_held.def $patch_file]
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

set held 0
set open {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        hold_net $net
        incr held
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open $net
    }
}
puts "Held route: $held nets held, [llength $open] to route"

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
detailed_route -output_drc $build/route_eco_drc.rpt -verbose 1

set unrouted [lmap net $open { if {[$net getWire] eq "NULL"} { $net getName } else continue }]
if {[llength $unrouted]} {
    error "held route left [llength $unrouted] nets without wires, such as [lindex $unrouted 0]"
}
set file [open $build/route_eco_nets.txt w]
foreach net $open {
    puts $file [$net getName]
}
close $file
write_def $build/route_eco_routed.def
