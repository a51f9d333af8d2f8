# Trial metal-only change of the top: spare inverter pairs put into three of
# the top's own nets, which keeps the function. Names are those of release
# 1.5's routed top.

# _11996_, on the path from u_cutoff.stage_index[3] into
# u_frame.entry_number[75]. Its driver _22859_ and the register stand beside
# cluster 01, in the strip's lower row.
disconnect spare_c01_inv_0 A
disconnect spare_c01_inv_1 A
disconnect u_frame.entry_number\[75\]$_DFFE_PP0P_ D
connect spare_c01_inv_0 A _11996_
connect spare_c01_inv_0 Y eco_pair_0_middle
connect spare_c01_inv_1 A eco_pair_0_middle
connect spare_c01_inv_1 Y eco_pair_0_out
connect u_frame.entry_number\[75\]$_DFFE_PP0P_ D eco_pair_0_out

# _03725_, on the path from u_partition_1's hist_bins[6] into
# u_pair_west.pair_hist[8]. Driver _14588_ and the register stand beside
# cluster 26, in the strip's upper row.
disconnect spare_c26_inv_0 A
disconnect spare_c26_inv_1 A
disconnect u_pair_west.pair_hist\[8\]$_DFF_PP0_ D
connect spare_c26_inv_0 A _03725_
connect spare_c26_inv_0 Y eco_pair_1_middle
connect spare_c26_inv_1 A eco_pair_1_middle
connect spare_c26_inv_1 Y eco_pair_1_out
connect u_pair_west.pair_hist\[8\]$_DFF_PP0_ D eco_pair_1_out

# lane_data[67], the net of that output port on the north edge, driven by
# the port buffer output5843. The buffer moves to a new net into the pair,
# so the port keeps its own net. Cluster 32, in the strip's upper row, is
# the nearest to the port.
disconnect spare_c32_inv_0 A
disconnect spare_c32_inv_1 A
disconnect output5843 X
connect output5843 X eco_pair_2_in
connect spare_c32_inv_0 A eco_pair_2_in
connect spare_c32_inv_0 Y eco_pair_2_middle
connect spare_c32_inv_1 A eco_pair_2_middle
connect spare_c32_inv_1 Y lane_data[67]
