# Global placement, routability and timing driven

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

# Each timing reweight runs a virtual repair of some 120,000 cells, about three minutes, so the placer reweights only at the overflows listed.
set place_args [list -density $place_density -routability_driven -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
    lappend place_args -timing_driven -timing_driven_net_reweight_overflow $place_reweight_overflow \
        -timing_driven_nets_percentage $place_timing_nets_percentage
}
global_placement {*}$place_args

# Cells added since the grid was built need their supplies
global_connect

save_stage global_place
