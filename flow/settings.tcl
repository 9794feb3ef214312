# quinault_sqp physical flow settings, by stage

# Tools
set threads 8

# Floorplan
set core_utilization 0.53
set aspect_ratio 1.4
set core_margin 1.08
set macro_halo 2.0
set rob_channel 14.0
set region_channel 16.0
set ring_channel 12.0
set macro_gap 8.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chains 16

# Placement
set place_density 0.70

# Routing
set min_routing_layer M2
set max_routing_layer M7
