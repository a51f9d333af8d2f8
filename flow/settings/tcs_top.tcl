# Top layout settings

# Floorplan
# The outline is fixed for a release (x0 y0 x1 y1 in um). It is the smallest
# 5:2 rectangle in whole rows that holds the row of four partitions with its
# side margins, and the south margin, a partition, the strip and the north
# row, with its width rounded up to whole sites. Release 1.5's compact
# partitions make it 2939.04 by 1175.58 um, with the strip kept at 200.34 um.
set die_area {0 0 2939.04 1175.58}
# The core stands one row in from the south and north edges, so that the
# outer rows' Metal1 rails stay inside the die.
set core_area {0 3.78 2939.04 1171.80}
set partition_channel 29.76
set south_margin 26.46
set strip_height 200.0
set side_margin 10.0
set partition_halo 2.4
# Three rows above each partition's bus pins hold cells at 30% at most. At
# full density the router detoured nets from the pin rows by up to 1 mm, and
# three slew repairs on the routed top still left four edges over 0.75 ns.
set pin_escape_height 11.34
set pin_escape_density 30
set partition_order {u_partition_0 R0 u_partition_1 MY u_partition_2 R0 u_partition_3 MY}
set lane_band_density 0.45
set pin_corner_space 20.0
set pin_layer_south Metal2
set pin_layer_north Metal4
set pin_layer_side Metal3
set side_pin_pitch 4.0
set signal_layers Metal2-TopMetal1

# Spare cells
# Regions of the top's own rows, as the specification's spare-cell plan
# derives them: name, x0 y0 x1 y1 (um), columns, rows and flops per cluster.
# The strip starts above the pin-escape rows of the partitions' north edge;
# the south margin ends at the partitions' halo. The channels between the
# partitions hold none.
set spare_regions {
  north_strip  0.0  985.20 2939.04 1171.80 22 2 2
  south_margin 0.0    3.78 2939.04   24.06 16 1 2
}
set spare_budget_um2 24000.0
# Largest distance from a register to the centroid of the nearest complete
# cluster, per region (um): about 100 um, as the specification's spare-cell
# plan asks, with 5 um for the spread of a legalized cluster
set spare_reach {
  north_strip  105.0
  south_margin 105.0
}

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
# Setup is repaired to a margin, because a repair to zero left a nor4_1
# driving 81 fF at 2.1 ns slew on the partitions' packed counts, and the top
# signed off at +0.345 ns where the partition kept a full nanosecond.
set setup_margin 0.3
set repair_options {}

# Picture
set picture_width 1000

# Clock tree
set cts_cluster_size 8
set cts_max_skew 0.1
set cts_max_slew 0.2
set cts_small_buffer sg13g2_buf_2
set cts_buffer_nets {}
set sram_clock_buffer ""
set hold_margin 0.1
# The routed ECO repairs only what misses sign-off by a small margin. The
# flow's extraction read hold 0.013 ns worse than sign-off's in release 1.0,
# and a repair to the full margin padded hundreds of ends that already met
# it (359 cells in the partition and 948 at the top for release 1.1).
set eco_hold_margin 0.03

# Routing
# The buses of partitions 2 and 3 run east and west along the bottom of the
# strip into the east pair's region. At reserves of 0.15 on Metal3 and 0.1 on
# Metal5 they overflowed 37 horizontal gcell edges there by one or two
# tracks, so the horizontal layers keep almost no reserve. Metal2 at 0.3 left
# one gcell over, under the via stacks of a TopMetal1 strap west of partition
# 2's bus pins. Metal4 and TopMetal1 keep none, as in the partition. Metal3
# keeps none either, because at 0.05 one gcell at the east pair's edge wanted
# 30 horizontal tracks where it offered 29.
set route_adjustments {Metal2 0.1 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set route_start_slack -0.1
# Extraction rules of the OpenROAD flow scripts' IHP SG13G2 platform
set rc_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Finishing
# Plain fill only, because decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
