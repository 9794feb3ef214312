# Constraints of one mode (HANDOFF_MODE) as read on the final layout at SS

source [file join [file dirname [info script]] setup.tcl]

# The port budgets' reference register is chosen on the SS parasitics, the corner of setup.
set mode $::env(HANDOFF_MODE)
set out [file normalize $::env(HANDOFF_OUT)]
read_libraries SS
read_db [file normalize $::env(HANDOFF_DESIGN)]
read_spef $out/quinault_sqp_SS.spef

set ::clock_tree_built 1
read_sdc [file normalize $::env(HANDOFF_SDC)]
write_sdc -no_timestamp $out/quinault_sqp_$mode.sdc
