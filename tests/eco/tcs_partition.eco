# Trial metal-only change of the partition: spare inverter pairs put into
# three nets, which keeps the function. Names are those of release 1.4's
# routed partition.

# _08111_, on the path from u_link_input.link_words[86] to u_router.slots[8].
# Its driver _20087_ and load _20091_ stand beside cluster 00, in the
# south-west corner of the east field.
disconnect spare_c00_inv_0 A
disconnect spare_c00_inv_1 A
disconnect _20091_ C
connect spare_c00_inv_0 A _08111_
connect spare_c00_inv_0 Y eco_pair_0_middle
connect spare_c00_inv_1 A eco_pair_0_middle
connect spare_c00_inv_1 Y eco_pair_0_out
connect _20091_ C eco_pair_0_out

# _02849_, on the path from u_buffer.read_data[77] to u_selector.chosen[8].
# Driver _14825_ and load _14827_ stand beside cluster 20, in the east
# field's sixth row.
disconnect spare_c20_inv_0 A
disconnect spare_c20_inv_1 A
disconnect _14827_ B1
connect spare_c20_inv_0 A _02849_
connect spare_c20_inv_0 Y eco_pair_1_middle
connect spare_c20_inv_1 A eco_pair_1_middle
connect spare_c20_inv_1 Y eco_pair_1_out
connect _14827_ B1 eco_pair_1_out

# packed_cells[124], the net of that output port, driven by hold5547, the
# hold buffer after the port buffer output4630 of u_selector.packed_cells[124].
# The hold buffer moves to a new net into the pair, so the port keeps its own
# net. Cluster 25, in the east field's top row, is the nearest to the port on
# the north edge.
disconnect spare_c25_inv_0 A
disconnect spare_c25_inv_1 A
disconnect hold5547 X
connect hold5547 X eco_pair_2_in
connect spare_c25_inv_0 A eco_pair_2_in
connect spare_c25_inv_0 Y eco_pair_2_middle
connect spare_c25_inv_1 A eco_pair_2_middle
connect spare_c25_inv_1 Y packed_cells[124]
