# Power grid: rails on M1 and M2, straps on M5 and M6, macro grids from their M4 pins, top mesh on M7 to M9

source [file join [file dirname [info script]] setup.tcl]
load_stage tapcell

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the block's supply pins on the M9 straps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The reorder buffer's macros draw about half of the block's power along the south edge. To shorten
# the M6 and M7 runs that feed them, M7 and M8 straps stand at half the M9 pitch.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 8.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 16.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts at the default pitch stand closer than the 45 nm that the rule deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# V8 cuts at the default pitch break the deck's wide-via spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grids: M5 straps over each macro, joined to its M4 supply pins
# Above and below a macro the core straps stop one row inside the halo. Cut at the halo's edge,
# they ended just short of the first rail outside it, which then had no vias along the macro.
set rail_halo [expr {$macro_halo - 0.27}]
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeram7_64x256} \
    -halo [list $macro_halo $rail_halo $macro_halo $rail_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage pdn
