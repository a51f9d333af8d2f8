# Trial metal-only change of the top: spare inverter pairs put into three of
# the top's own nets, which keeps the function. Names are those of the
# routed top that the layout inputs of 1120fb2 give.

# _11928_, on the path into u_frame.entry_number[32]. Its driver _22826_
# and the register stand beside cluster 01, in the strip's lower row.
disconnect spare_c01_inv_0 A
disconnect spare_c01_inv_1 A
disconnect u_frame.entry_number\[32\]$_DFFE_PP0P_ D
connect spare_c01_inv_0 A _11928_
connect spare_c01_inv_0 Y eco_pair_0_middle
connect spare_c01_inv_1 A eco_pair_0_middle
connect spare_c01_inv_1 Y eco_pair_0_out
connect u_frame.entry_number\[32\]$_DFFE_PP0P_ D eco_pair_0_out

# net8273, on the path from a partition's histogram into
# u_pair_east.pair_hist[114]. Its driver, the hold buffer hold8835, and the
# register stand beside cluster 40, in the strip's upper row.
disconnect spare_c40_inv_0 A
disconnect spare_c40_inv_1 A
disconnect u_pair_east.pair_hist\[114\]$_DFF_PP0_ D
connect spare_c40_inv_0 A net8273
connect spare_c40_inv_0 Y eco_pair_1_middle
connect spare_c40_inv_1 A eco_pair_1_middle
connect spare_c40_inv_1 Y eco_pair_1_out
connect u_pair_east.pair_hist\[114\]$_DFF_PP0_ D eco_pair_1_out

# lane_data[136], the net of that output port on the north edge, driven by
# the buffer hold8102. The buffer moves to a new net into the pair, so the
# port keeps its own net. Cluster 33, in the strip's upper row, is the
# nearest to any lane port's driver.
disconnect spare_c33_inv_0 A
disconnect spare_c33_inv_1 A
disconnect hold8102 X
connect hold8102 X eco_pair_2_in
connect spare_c33_inv_0 A eco_pair_2_in
connect spare_c33_inv_0 Y eco_pair_2_middle
connect spare_c33_inv_1 A eco_pair_2_middle
connect spare_c33_inv_1 Y lane_data[136]
