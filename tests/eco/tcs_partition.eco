# Trial metal-only change of the partition: spare inverter pairs put into
# three nets, which keeps the function. Names are those of release 1.5's
# routed partition.

# _09419_, on the path from u_link_input.link_words[89] to u_router.slots[95].
# Its driver _21395_ and load _21396_ stand beside cluster 00, in the
# south-west corner of the east field.
disconnect spare_c00_inv_0 A
disconnect spare_c00_inv_1 A
disconnect _21396_ D
connect spare_c00_inv_0 A _09419_
connect spare_c00_inv_0 Y eco_pair_0_middle
connect spare_c00_inv_1 A eco_pair_0_middle
connect spare_c00_inv_1 Y eco_pair_0_out
connect _21396_ D eco_pair_0_out

# _01875_, on the path from u_buffer.read_data[16] to
# u_selector.packed_cells[19]. Driver _13851_ and load _13852_ stand beside
# cluster 20, in the east field's sixth row.
disconnect spare_c20_inv_0 A
disconnect spare_c20_inv_1 A
disconnect _13852_ C1
connect spare_c20_inv_0 A _01875_
connect spare_c20_inv_0 Y eco_pair_1_middle
connect spare_c20_inv_1 A eco_pair_1_middle
connect spare_c20_inv_1 Y eco_pair_1_out
connect _13852_ C1 eco_pair_1_out

# packed_cells[107], the net of that output port, driven by hold5029, the
# hold buffer after the port buffer output4271 of u_selector.packed_cells[107].
# The hold buffer moves to a new net into the pair, so the port keeps its own
# net. Cluster 25, in the east field's top row, is the nearest to the port on
# the north edge.
disconnect spare_c25_inv_0 A
disconnect spare_c25_inv_1 A
disconnect hold5029 X
connect hold5029 X eco_pair_2_in
connect spare_c25_inv_0 A eco_pair_2_in
connect spare_c25_inv_0 Y eco_pair_2_middle
connect spare_c25_inv_1 A eco_pair_2_middle
connect spare_c25_inv_1 Y packed_cells[107]
