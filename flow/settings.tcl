# Flow settings of atrium_pm, by stage

# Floorplan
set utilization_target 0.48
set outline_aspect 1.5
set core_margin 7.56
set growth_allowance 1.15
set strip_gap 10.0
set macro_halo 30.0
set pin_edge_depth 30.0
set pin_edge_density 50
set channel_beside_width 60.0
set channel_density 60

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 5.0

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set signal_layers Metal2-Metal5

# Placement
set place_density 0.62
set place_timing_driven 1
set copy_box 80.0
set copy_gap 40.0
set copy_distance 30.0
set scan_chains_core 7
