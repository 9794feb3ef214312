# Pin placement from the committed pin order, sourced by the floorplan stage after the macros

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.240
set pin_width 0.024
set tech [[ord::get_db] getTech]

# Read and check every row before any pin is placed
set order_path [file normalize [file join $flow_dir .. $pin_order_file]]
set file [open $order_path]
set lines [split [read $file] \n]
close $file

set rows {}
set line_number 0
foreach line $lines {
    incr line_number
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
        continue
    }
    set where "$pin_order_file line $line_number"
    if {[llength $fields] != 4} {
        error "$where: expected port, edge, layer and position, found '$line'"
    }
    lassign $fields name side layer_name along
    if {$side ni {west east south north}} {
        error "$where: edge '$side' is not west, east, south or north"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        error "$where: '$layer_name' is not a routing layer"
    }
    set direction [expr {$side in {west east} ? "HORIZONTAL" : "VERTICAL"}]
    if {[$layer getDirection] ne $direction} {
        error "$where: $layer_name is not [string tolower $direction], as the $side edge needs"
    }
    set edge_length [expr {$side in {west east} ? $die_height : $die_width}]
    if {![string is double -strict $along] || $along < $pin_width / 2 || $along > $edge_length - $pin_width / 2} {
        error "$where: position '$along' is not on the $side edge (0 to $edge_length um)"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "$where: the design has no port $name"
    }
    if {[info exists row_of($name)]} {
        error "$where: port $name has a row already at line $row_of($name)"
    }
    set row_of($name) $line_number
    lappend rows [list $name $side $layer_name $along]
}

set missing [lmap term [$block getBTerms] {
    if {[info exists row_of([$term getName])]} { continue } else { $term getName }
}]
if {[llength $missing]} {
    error "$pin_order_file has no row for [llength $missing] of [llength [$block getBTerms]] ports:\
        [join [lrange [lsort -dictionary $missing] 0 9] {, }]"
}

# Pins at the die edge, their length into the core
foreach row $rows {
    lassign $row name side layer_name along
    switch $side {
        west {
            set location [list [expr {$pin_length / 2}] $along]
            set size [list $pin_length $pin_width]
        }
        east {
            set location [list [expr {$die_width - $pin_length / 2}] $along]
            set size [list $pin_length $pin_width]
        }
        south {
            set location [list $along [expr {$pin_length / 2}]]
            set size [list $pin_width $pin_length]
        }
        north {
            set location [list $along [expr {$die_height - $pin_length / 2}]]
            set size [list $pin_width $pin_length]
        }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -placed_status
}
puts "Pins: [llength $rows] ports placed from $pin_order_file"
