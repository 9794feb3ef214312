# Global placement, routability driven

source [file join [file dirname [info script]] setup.tcl]
load_stage pdn

# Timing-driven placement took 20 of its 26 minutes at 124,000 cells in virtual repair, and the worst paths are logic depth, so timing is left to the repair stage.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1

# Cells added since the grid was built need their supplies
global_connect

save_stage global_place
