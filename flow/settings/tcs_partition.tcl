# Partition layout settings

# Floorplan
set core_utilization 52.0
set core_aspect 1.35
set die_margin 4.8
set macro_halo 4.0
set macro_channel 50.4
set macro_back_gap 4.8
set pin_corner_space 20.0
set pin_layer_south Metal2
set pin_layer_north Metal4
set pin_control_space 4.0
set signal_layers Metal2-TopMetal1

# Power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 25.2

# Placement
set place_density 0.62

# Scan chains: ports scan_in and scan_out from index 0, by clock
set scan_first_chain 0
set scan_chains {
  core_clk 3
  ring_clk 1
}
set scan_band_height 20.0

# Repair
set setup_margin 0.0
set repair_options {-max_utilization 70}

# Picture
set picture_width 600
