# Flow settings of atrium_pm_compact, the derivative on a 3:2 outline at 60% utilization, by stage

# Floorplan
set utilization_target 0.60
set outline_aspect 1.5
set core_margin 7.56
set growth_allowance 1.11
set outline_rows 346
# The gap between a strip's two macros is a channel for routes across the strip, 40 tracks of Metal2 and Metal4.
# At 10 um it was left one track short after the global route's repair.
set strip_gap 19.2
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
set loop_reserve 1.0
set place_density 0.70
set place_timing_driven 1
set copy_box 80.0
set copy_gap 40.0
set copy_distance 30.0
set scan_chains_core 7
# The register file's region in the north-west corner: its 438 registers take about a third of it
set register_file_width 420.0
set register_file_height 190.0
# The capture SRAMs' data registers along the pin edges, and the read-back holding register in the column
set capture_band_rows 4
set readback_width 120.0
set readback_height 60.0

# Clock tree
# Every leaf is built with six sinks, two under the kit's fanout limit of 8, so that a flop added later finds room on
# the leaf beside it. The registers below must keep that room, and the clock check holds their leaves to it.
set cts_leaf_sinks 6
set cts_max_skew 0.15
set clock_band_buffer sg13g2_buf_16
set reserved_leaf_sinks 6
set reserved_leaf_slew 0.100
set reserved_leaf_registers {
  *.u_nco.* *.u_phase_detect.* *.u_sincos.* *.u_mixer.* *.u_lowpass_i.product* *.u_lowpass_q.product*
  *.u_lowpass_i.sum* *.u_lowpass_q.sum* *.u_unwrap.mismatch* *.u_unwrap.invalid*
}
set hold_margin 0.1

# Routing
# The adjustments hold back a share of the tracks for pin access. Larger shares (0.65 on Metal2 and 0.5 on Metal3)
# left over a thousand tracks of overflow at the west ends of the strips, where every route between bands passes.
set route_layer_adjustments {Metal2 0.15 Metal3 0.1 Metal4 0 Metal5 0}
set antenna_margin 20
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Repair margins
# The flow extracts with the platform's nominal rules, and sign-off reads 12% more capacitance at the slow corner. In
# the first trials the routed repair's slack and the routed report parted by up to 0.28 ns, on long wires that weak
# cells drove (an inv_1 into 0.13 pF, a nand2_1 into 0.27 pF at 2.45 ns of slew), so the limits and the setup aim
# have more margin than the base's.
set cap_margin 25
set slew_margin 30
set routed_setup_margin 0.3
set routed_hold_margin 0.05
