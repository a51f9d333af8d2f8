# Partition layout settings

# Floorplan
# The outline is fixed for a release (x0 y0 x1 y1 in um). Release 1.5, the
# compact derivative, starts the partition at about 61.6% instead of the 52%
# of the earlier grades: release 1.4's netlist, flops as scan flops, spares
# and the three SRAMs in a core of 1,448 sites by 246 rows, about 1.34 times
# as tall as wide, with margins of ten sites and two rows. The floorplan check
# holds the figure to the band, which allows for netlist variation on an
# outline that no longer moves.
set die_area {0 0 704.64 945.00}
set core_area {4.80 7.56 699.84 937.44}
set core_utilization 61.6
set utilization_band {58.0 64.0}
set macro_halo 4.0
set macro_channel 50.4
set macro_back_gap 4.8
# North-edge pins: the data buses at a fixed pitch from the east corner space,
# all east of the middle, and the control and scan pins from about x = 350.4
# um westward, clear of column C's halo.
set pin_corner_space 15.0
set pin_data_pitch 0.96
set pin_layer_south Metal2
set pin_layer_north Metal4
set pin_control_start 350.4
set pin_control_space 3.0
set signal_layers Metal2-TopMetal1

# Spare cells
# Regions of the standard-cell area, as the specification's spare-cell plan
# derives them: name, x0 y0 x1 y1 (um), columns, rows and flops per cluster.
# A cluster stands at the centre of each column and row. The east field
# runs from column C's halo to the core's east edge, the south band under
# the three SRAM columns up to their halo, and the A-B channel between the
# halos of columns A and B.
set spare_regions {
  east_field  257.96   7.56 699.84 937.44 4 7 2
  south_band    4.80   7.56 257.96 147.20 2 2 2
  ab_channel   73.16 155.20 116.00 931.44 1 4 1
}
set spare_budget_um2 12000.0
# Largest distance from a register to the centroid of the nearest complete
# cluster, per region (um): about 100 um, as the specification's spare-cell
# plan asks, with 5 um for the spread of a legalized cluster
set spare_reach {
  east_field  105.0
  south_band  105.0
  ab_channel  105.0
}

# Power grid
set rail_width 0.44
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 25.2

# Placement
# The compact logic region fills to about the density target, and the router's
# crossbar crowded its south end in earlier layouts. Partial blockages there
# (x0 y0 x1 y1 in um, most cell density in percent) pull the link input and
# the crossbar west into the band under the SRAM columns during global
# placement.
set place_density 0.62
set place_blockages {
  257.96 7.56 699.84 151.20 40
}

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
# Cells and SRAMs after the ECO stage, over the core (percent)
set eco_utilization_budget 68.0

# Picture
set picture_width 600

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.1
set cts_max_slew 0.2
set cts_small_buffer sg13g2_buf_2
set cts_buffer_nets {}
# Buffer of each SRAM's own clock branch
set sram_clock_buffer sg13g2_buf_8
set hold_margin 0.1
# The routed ECO repairs only what misses sign-off by a small margin. The
# flow's extraction read hold 0.013 ns worse than sign-off's in release 1.0,
# and a repair to the full margin padded hundreds of ends that already met
# it (359 cells in the partition and 948 at the top for release 1.1).
set eco_hold_margin 0.03

# Routing
# Metal2 and Metal3 are held back most, because the cells' pins crowd them
# and the detailed router then works longest there. Metal4 keeps no reserve.
# The via stacks under every TopMetal1 strap already take about a third of
# its vertical tracks, and with any reserve the selector's nets in front of
# column C overflowed one or two gcells by one track.
set route_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.0 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_start_slack -0.1
# Extraction rules of the OpenROAD flow scripts' IHP SG13G2 platform
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Finishing
# Plain fill only, because decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
