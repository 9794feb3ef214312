# quinault_sqp physical flow settings, by stage

# Tools
set threads 8

# Floorplan
# The outline is fixed, so that a new synthesis or the ECO revision keeps every pin in place. It was
# derived once from the frozen design (22,630.5 um2 of cells and macros at 53%, 1.4:1, whole rows
# and sites, section Floorplan of the specification).
set core_utilization 0.53
set aspect_ratio 1.4
set core_margin 1.08
set core_sites 4533
set core_rows 646
set macro_halo 2.0
set rob_channel 14.0
set rob_gap 4.0
set rob_east_margin 12.0
set region_channel 16.0
set ring_channel 12.0
set macro_gap 8.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_order_file flow/pins/quinault_sqp.pins

# Scan
set scan_chains 16

# Placement
# With the padding, the cells fill 69% of the free core, and the placer raises any lower target to
# that uniform density (GPL-0302), so 0.70 spreads them evenly.
set place_density 0.70
set place_padding 1
set place_timing_driven 1
set place_reweight_overflow {64 29}
set place_timing_nets_percentage 10

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
# Crowding on M2 and M3 slows detailed routing most, so global routing keeps more of them free.
# With 0.65 and 0.5 the router still had overflow after 30 iterations, since M2 carries most pin
# access here; with a flat 0.25 it used 58% of M2 and 7.5% of M7 (run r11).
set routing_adjustments {M2 0.45 M3 0.35 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_sink_diameter 30
# Slew at SS for the tree builder, under 60 ps at TT (75 ps left pins at 60 to 67 ps, review T5)
set clock_max_slew 65.0
set clock_max_wire 80.0

# Clock balance
# Registers and gates behind fewer clock gates are delayed to a common arrival at SS. A macro
# aims earlier by its lead, since its inputs need about 55 ps of hold, but the lead comes off the
# setup of its inputs. The ring and context inputs have no setup to give (review T3), so they
# take hold buffers instead.
set clock_balance_target 520.0
set clock_balance_tolerance 25.0
set clock_macro_lead {fakeregfile_128x64 40.0 fakeram_256x64 0.0 fakeram7_128x64 0.0 fakeram7_64x256 120.0}
set clock_balance_passes 4
set clock_delay_cell HB4xp67_ASAP7_75t_SL
set clock_delay_estimate 55.0
set clock_group_loads 8

# Repair after the tree
# Setup repair is bounded, because each iteration takes about 6 s at 107,000 cells.
set setup_margin 0.0
# The detailed route took 33 ps from the worst setup slack of the global-route stage and 7.6 ns from
# its total in run r21 (-63.7 to -96.6 ps), so the global-route stage repairs to this margin.
set setup_route_margin 35.0
# Electrical repair after the tree keeps this share (percent) of each slew and capacitance limit in
# hand for the routed wires.
set design_slew_margin 25
set design_cap_margin 20
set hold_margin 12.0
set repair_iterations 60
# Hold repair takes the delay cells, which the platform bars elsewhere. An HB4xp67 gives about
# 25 ps of hold at FF in the sites of a BUFx2, which gives about 13 ps.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 15

# Useful skew on the routed tree (ps)
set useful_skew_cell HB4xp67_ASAP7_75t_SL
set useful_skew_fine_cell BUFx2_ASAP7_75t_SL
set useful_skew_fine_limit 30.0
set useful_skew_max_cells 3
set useful_skew_capture_margin 10.0
set useful_skew_launch_margin 25.0
set useful_skew_hold_floor -25.0
# A macro input with this much setup takes hold buffers at no cost, down to the macro floor.
set useful_skew_rich_setup 200.0
set useful_skew_macro_hold_floor -70.0
set useful_skew_port_band 40.0
# The ECO revision's tighter outputs (100 ps) keep the launch margin on top.
set useful_skew_eco_outputs {rdreq_valid rdreq_addr* rdreq_len* rdreq_tag* cpl_ready}
set useful_skew_eco_margin 125.0

# Closing ECO on the routed database (ps)
# Early port registers get a delay cell at their clock pins until they lie this close to the mean.
set eco_band_target 35.0
set eco_band_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L HB1xp67_ASAP7_75t_SL HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_SL HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_L}
set eco_band_hold_floor -25.0
# Clock-pin slew at SS behind a delay cell, which keeps TT well under its 60 ps limit
set eco_band_slew 60.0
# The held route keeps every net as special wiring but those with a guide in the same square of
# this grid (um) as a net to route. Off, the router checks every net, as in a normal incremental
# route, because held wiring stalled at 2 to 9 violations in run r25 and kept 14,369 near nets busy.
set eco_route_hold 0
set eco_neighbour_square 1.0
set eco_passes 4
set eco_paths 400

# Threshold trim on the extracted closing ECO (ps)
# Clock cells may move the port-register band up to this limit, 5 ps inside the 50 ps of sign-off.
set trim_band_limit 45.0
set trim_passes 4
set trim_paths 400

# Band stage after the trim
# A port register more than this from the mean (ps) after the trim has the buffers and delay cells
# above it tried in the other masters of this list, no wider than the cell, and the best is routed.
# Sign-off's limit is 50 ps; the route of the changed nets and the trim after it move arrivals by a
# few ps. The walk up the tree stops at a cell above this share of the clock sinks.
set band_route_limit 46.0
set band_group_share 0.02
set band_cells {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
    BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL \
    BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL HB1xp67_ASAP7_75t_SL HB2xp67_ASAP7_75t_SL \
    HB3xp67_ASAP7_75t_SL HB4xp67_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L \
    BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L \
    HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Filling
set fill_cells {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
