# Timing view and parasitics of one corner (HANDOFF_CORNER), in a session of its own

source [file join [file dirname [info script]] setup.tcl]

# With several corners loaded, a view gets another corner's clock to output, so each corner has a
# session of its own.
set corner $::env(HANDOFF_CORNER)
set out [file normalize $::env(HANDOFF_OUT)]
file mkdir $out
read_libraries $corner
read_db [file normalize $::env(HANDOFF_DESIGN)]

# Parasitics
# ASAP7 has one set of extraction rules, so the SPEF of every corner carries the same RC.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/quinault_sqp_$corner.spef
read_spef $out/quinault_sqp_$corner.spef

# Constraints, after the parasitics so that the mean clock arrival is measured on them
set ::clock_tree_built 1
set ::views_functional_sdc [file normalize $::env(HANDOFF_SDC)]
read_sdc $flow_dir/constraints/views.sdc

write_timing_model -library_name quinault_sqp_$corner -cell_name quinault_sqp $out/quinault_sqp_$corner.lib
