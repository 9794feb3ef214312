# quinault_sqp physical flow settings, by stage

# Tools
set threads 8

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.4
set core_margin 1.08
set macro_halo 2.0
set rob_channel 14.0
set rob_gap 4.0
set rob_east_margin 12.0
set region_channel 16.0
set ring_channel 12.0
set macro_gap 8.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16

# Placement
set place_density 0.70
set place_padding 1
set place_timing_driven 1
set place_reweight_overflow {64 29}
set place_timing_nets_percentage 10

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25

# Clock tree
set clock_buffer BUFx12f_ASAP7_75t_SL
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_wire_layer M5
set clock_sink_cluster 20
set clock_sink_diameter 30

# Repair after the tree
# Setup repair is bounded, because each iteration takes about 6 s at 107,000 cells.
set setup_margin 0.0
set hold_margin 12.0
set repair_iterations 60

# Filling
set fill_cells {FILLERxp5_ASAP7_75t FILLER_ASAP7_75t DECAPx1_ASAP7_75t DECAPx2_ASAP7_75t DECAPx4_ASAP7_75t DECAPx6_ASAP7_75t DECAPx10_ASAP7_75t}
