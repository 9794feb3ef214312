# Outline, starting utilisation and pin edges of the final database
# Usage: CHECK_DESIGN=final.odb CHECK_FLOORPLAN=floorplan.odb CHECK_REPORT=floorplan.rpt [CHECK_REVISION=quinault_sqp_eco]
#        openroad -exit floorplan_final.tcl

set lines {}
set failures 0

proc note {text} {
    global lines
    lappend lines $text
    puts $text
}

proc miss {text} {
    global failures
    incr failures
    note "miss: $text"
}

proc finish {{summary ""}} {
    global lines failures
    set verdict "[expr {$failures ? "FAIL" : "PASS"}] floorplan_final: $summary"
    set out [open $::env(CHECK_REPORT) w]
    puts $out [join $lines "\n"]
    puts $out $verdict
    close $out
    puts $verdict
    exit [expr {$failures ? 1 : 0}]
}

# Inputs
if {![info exists ::env(CHECK_REPORT)]} {
    puts "FAIL: CHECK_REPORT is not set"
    exit 1
}
file mkdir [file dirname $::env(CHECK_REPORT)]

# Pin edges of each revision
# The ECO revision moves rdreq_* to the west edge, below a third of the die height.
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "quinault_sqp"}]
switch -- $revision {
    quinault_sqp {
        set wanted {cmd_* west rdreq_* south cpl_* south cap_* east db_* east}
        set lower_third {}
    }
    quinault_sqp_eco {
        set wanted {cmd_* west rdreq_* west cpl_* south cap_* east db_* east}
        set lower_third {rdreq_*}
    }
    default {
        miss "revision $revision is neither quinault_sqp nor quinault_sqp_eco"
        finish "unknown revision"
    }
}
note "revision $revision"

foreach variable {CHECK_DESIGN CHECK_FLOORPLAN} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        miss "input $variable is missing or unreadable"
        finish "input missing"
    }
}
if {[catch {read_db $::env(CHECK_DESIGN)} message] || [ord::get_db_block] eq "NULL"} {
    miss "$::env(CHECK_DESIGN) does not load: $message"
    finish "input unreadable"
}
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)} message] || [$floorplan_db getChip] eq "NULL"} {
    miss "$::env(CHECK_FLOORPLAN) does not load: $message"
    finish "input unreadable"
}
note "design $::env(CHECK_DESIGN)"
note "floorplan $::env(CHECK_FLOORPLAN)"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# Starting utilisation: cells and macros over the core, as the floorplan sized it
set floorplan_block [[$floorplan_db getChip] getBlock]
set cell_area 0.0
set macro_area 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$floorplan_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$core_area <= 0} {
    miss "the floorplan database has no core area"
    finish "no core area"
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_share [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set line [format "utilisation at floorplan %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2; cells over the core less macros %.2f%%), target 53%% within 0.5" \
    $utilisation [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $cell_share]
if {abs($utilisation - 53.0) > 0.5} { miss $line } else { note $line }

# Outline: a rectangle 1.4 times as wide as it is high
set rectangle [[$block getDieAreaPolygon] isRect]
set width [expr {double($die_x1 - $die_x0) / $dbu}]
set height [expr {double($die_y1 - $die_y0) / $dbu}]
set ratio [expr {$width / $height}]
set line [format "outline %s %.3f x %.3f um, width over height %.4f, target a rectangle of 1.4 within 0.01 with long sides north and south" \
    [expr {$rectangle ? "rectangle" : "polygon"}] $width $height $ratio]
if {!$rectangle || abs($ratio - 1.4) > 0.01} { miss $line } else { note $line }

# Pin edges
proc edge_of {box} {
    global die_x0 die_y0 die_x1 die_y1 dbu
    set distances [list \
        west [expr {[$box xMin] - $die_x0}] \
        east [expr {$die_x1 - [$box xMax]}] \
        south [expr {[$box yMin] - $die_y0}] \
        north [expr {$die_y1 - [$box yMax]}]]
    set nearest inside
    set best [expr {$dbu}]
    foreach {edge distance} $distances {
        if {$distance < $best} {
            set best $distance
            set nearest $edge
        }
    }
    return $nearest
}

set third_top [expr {$die_y0 + ($die_y1 - $die_y0) / 3.0}]
set judged 0
set off_edge 0
set other_ports {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set edge ""
    foreach {pattern side} $wanted {
        if {[string match $pattern $name]} {
            set edge $side
            break
        }
    }
    set edges {}
    set top $die_y0
    foreach pin [$term getBPins] {
        if {[$pin getPlacementStatus] eq "NONE"} continue
        foreach box [$pin getBoxes] {
            lappend edges [edge_of $box]
            set top [expr {max($top, [$box yMax])}]
        }
    }
    set edges [lsort -unique $edges]
    if {$edge eq ""} {
        dict lappend other_ports [expr {[llength $edges] ? [join $edges /] : "unplaced"}] $name
        continue
    }
    incr judged
    set high 0
    foreach pattern $lower_third {
        if {[string match $pattern $name] && $top > $third_top} {
            set high 1
        }
    }
    if {$edges ne [list $edge] || $high} {
        incr off_edge
        if {$off_edge > 20} continue
        set place [expr {[llength $edges] ? [join $edges /] : {no edge, unplaced}}]
        if {$high} {
            miss [format "port %s is on %s up to y %.3f um, wanted %s below %.3f um" \
                $name $place [expr {double($top - $die_y0) / $dbu}] $edge [expr {($third_top - $die_y0) / $dbu}]]
        } else {
            miss "port $name is on $place, wanted $edge"
        }
    }
}
dict for {edges names} $other_ports {
    note "not judged, on $edges: [join $names { }]"
}
set rule [join [lmap {pattern side} $wanted { expr {$pattern in $lower_third ? "$pattern $side, lower third" : "$pattern $side"} }] ", "]
set line "pin edges: $off_edge of $judged interface ports off their edge ($rule)"
if {!$judged || $off_edge} { miss $line } else { note $line }

finish [format "%s, utilisation %.2f%%, outline %.4f:1, %d of %d ports off their edge" $revision $utilisation $ratio $off_edge $judged]
