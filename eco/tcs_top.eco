# Release 1.3: the crossing number wraps from 3563 to 0, as a metal-only
# change of release 1.2's routed top. Names are those of that base.
#
# The wrap clears the crossing number's count enable when the number is 3563
# (0xdeb), by a full 12-bit compare, so the next accepted strobe loads 0 as
# counter_reset does. The gates come from spare clusters 01 and 02, the two
# nearest crossing control's number registers.
#
# Bits are read where their nets lie on Metal1 to Metal3 alone and have a
# load to spare, so that the change stays on those layers: bit 0 behind its
# hold cell hold7337 (net7038), since its own net has eight loads, and bits
# 4, 5 and 11 behind their fanout buffers (net7561, net3560, net7039), since
# their own nets reach Metal4.

# Bits 0, 1, 3 and 5 are 1 (cluster 02)
disconnect spare_c02_nand2_0 A
disconnect spare_c02_nand2_0 B
connect spare_c02_nand2_0 A net7038
connect spare_c02_nand2_0 B u_crossing.crossing_number\[1\]
connect spare_c02_nand2_0 Y eco_wrap_miss_0_1

disconnect spare_c02_nand2_1 A
disconnect spare_c02_nand2_1 B
connect spare_c02_nand2_1 A u_crossing.crossing_number\[3\]
connect spare_c02_nand2_1 B net3560
connect spare_c02_nand2_1 Y eco_wrap_miss_3_5

disconnect spare_c02_nor2_0 A
disconnect spare_c02_nor2_0 B
connect spare_c02_nor2_0 A eco_wrap_miss_0_1
connect spare_c02_nor2_0 B eco_wrap_miss_3_5
connect spare_c02_nor2_0 Y eco_wrap_match_0_5

# Bits 2 and 4 are 0
disconnect spare_c02_nor2_1 A
disconnect spare_c02_nor2_1 B
connect spare_c02_nor2_1 A u_crossing.crossing_number\[2\]
connect spare_c02_nor2_1 B net7561
connect spare_c02_nor2_1 Y eco_wrap_match_2_4

# Bits 6, 7, 8 and 10 are 1 (cluster 01)
disconnect spare_c01_nand2_0 A
disconnect spare_c01_nand2_0 B
connect spare_c01_nand2_0 A u_crossing.crossing_number\[6\]
connect spare_c01_nand2_0 B u_crossing.crossing_number\[7\]
connect spare_c01_nand2_0 Y eco_wrap_miss_6_7

disconnect spare_c01_nand2_1 A
disconnect spare_c01_nand2_1 B
connect spare_c01_nand2_1 A u_crossing.crossing_number\[8\]
connect spare_c01_nand2_1 B u_crossing.crossing_number\[10\]
connect spare_c01_nand2_1 Y eco_wrap_miss_8_10

disconnect spare_c01_nor2_0 A
disconnect spare_c01_nor2_0 B
connect spare_c01_nor2_0 A eco_wrap_miss_6_7
connect spare_c01_nor2_0 B eco_wrap_miss_8_10
connect spare_c01_nor2_0 Y eco_wrap_match_6_10

# Bit 9 is 0 and bit 11 is 1
disconnect spare_c01_inv_0 A
connect spare_c01_inv_0 A net7039
connect spare_c01_inv_0 Y eco_wrap_bit_11_n

disconnect spare_c01_nor2_1 A
disconnect spare_c01_nor2_1 B
connect spare_c01_nor2_1 A u_crossing.crossing_number\[9\]
connect spare_c01_nor2_1 B eco_wrap_bit_11_n
connect spare_c01_nor2_1 Y eco_wrap_match_9_11

# Some bit differs from 3563. Each AOI's B1 stays on its tie, so the cell
# acts as a 2-input NAND.
disconnect spare_c02_aoi21_0 A1
disconnect spare_c02_aoi21_0 A2
connect spare_c02_aoi21_0 A1 eco_wrap_match_0_5
connect spare_c02_aoi21_0 A2 eco_wrap_match_6_10
connect spare_c02_aoi21_0 Y eco_wrap_miss_high

disconnect spare_c01_aoi21_0 A1
disconnect spare_c01_aoi21_0 A2
connect spare_c01_aoi21_0 A1 eco_wrap_match_2_4
connect spare_c01_aoi21_0 A2 eco_wrap_match_9_11
connect spare_c01_aoi21_0 Y eco_wrap_miss_low

# The count enable _11518_ (neither counter_reset nor the restart flag)
# is held low at 3563. The enable keeps its other load, number_restart's
# next state.
disconnect spare_c01_oai21_0 A1
disconnect spare_c01_oai21_0 A2
disconnect spare_c01_oai21_0 B1
connect spare_c01_oai21_0 A1 eco_wrap_miss_high
connect spare_c01_oai21_0 A2 eco_wrap_miss_low
connect spare_c01_oai21_0 B1 _11518_
connect spare_c01_oai21_0 Y eco_wrap_hold

disconnect spare_c01_inv_1 A
connect spare_c01_inv_1 A eco_wrap_hold
connect spare_c01_inv_1 Y eco_wrap_count

# The enable's load in the crossing number's next state, _21888_, takes the
# new enable. _21888_ ANDs it with the accepted strobe for all twelve bits.
disconnect _21888_ B
connect _21888_ B eco_wrap_count
