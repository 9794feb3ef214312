# Global route of the placed design, for its congestion only (nothing is saved)

source [file join [file dirname [info script]] setup.tcl]
load_stage detail_place
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

utl::teeStringBegin
# The clock is still ideal here, one net of some 27,000 sinks, so nets that large are left out.
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 50 -verbose \
    -congestion_report_file $build/congestion.rpt
set text [utl::teeStringEnd]

set out [open $build/congestion.txt w]
puts $out "Global route of detail_place (written by flow/scripts/congestion.tcl)"
foreach line [split $text \n] {
    if {[regexp {^(M[0-9]|Total|Layer|-{5})} $line] || [string match *overflow* $line]} {
        puts $out $line
    }
}
close $out
