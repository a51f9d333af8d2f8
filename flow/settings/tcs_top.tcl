# Top layout settings

# Floorplan
set die_aspect 2.5
set partition_channel 29.76
set south_margin 26.46
set strip_height 200.0
set side_margin 10.0
set partition_halo 2.4
set partition_order {u_partition_0 R0 u_partition_1 MY u_partition_2 R0 u_partition_3 MY}
set region_density 0.45
set pin_corner_space 20.0
set pin_layer_south Metal2
set pin_layer_north Metal4
set pin_layer_side Metal3
set side_pin_pitch 4.0
set signal_layers Metal2-TopMetal1

# Power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 50.4
set channel_strap_spacing 2.0
set supply_layer TopMetal2
set supply_strap_width 10.0
set supply_strap_pitch 50.4

# Placement
set place_density 0.5

# Scan chains: ports scan_in and scan_out from index 16, by clock
set scan_first_chain 16
set scan_chains {
  core_clk 3
  ring_clk 1
}
set scan_band_height 20.0

# Repair
set setup_margin 0.0
set repair_options {}

# Picture
set picture_width 1000
