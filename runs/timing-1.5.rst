Timing of release 1.5
=====================

Release 1.5 puts release 1.4's netlists (the same synthesis, ``rtl/``
unchanged) into the compact outline: a partition die of 704.64 x 945.00 um
starting at 61.6% and a top of 2939.04 x 1175.58 um. The figures here come
from the layouts that the flow built at commit 61546fe, whose layout scripts
and settings equal those of the release commit. The release run's sign-off
figures are in ``runs/release-1.5.rst``.

First placement and global route
--------------------------------

The first compact run was the partition's placement and global route, to be
judged before any detailed routing. The plan's risk was the logic region's
south end, where 1.0's one global-route overflow had been, among the router's
multiplexers at about (403, 130) um. A partial placement blockage at 40% over
that end (x = 257.96 to 699.84 um, y = 7.56 to 151.20 um) was to pull the link
input and the router's crossbar west into the band under the SRAM columns.

The first try kept the blockage through detailed placement, and the detailed
placer treated it as a full blockage: it moved all 11,701 um2 of cells that
global placement had left in the south end out of it, into a dense row along
its north edge. Global route then overflowed three gcells by one track each,
in the halo east of column C's south end (x = 252 to 259 um, y = 144 to
173 um), and missed setup by 0.108 ns on a read register into the selector,
with two nets over the 0.75 ns slew limit. The route stage stopped there, as
its gate asks (no overflow, setup at -0.1 ns or better, hold met).

The fix removes the blockage right after global placement, so it only steers
where cells go and the detailed placer legalizes them where they are. The
second run passed the gate, and we went on to detailed routing:

.. list-table::
   :header-rows: 1

   * - Partition stage
     - Setup (ns)
     - Hold (ns)
     - Overflow
     - Cells and SRAMs over core
   * - Floorplan (spares come at placement)
     -
     -
     -
     - 59.7% (61.6% with spares, the floorplan check's figure)
   * - Global placement
     - +0.244
     - -0.690
     -
     - 62.2%
   * - Detailed placement
     - +0.239
     - -0.692
     -
     - 64.0%
   * - Clock tree and repair (265 hold buffers)
     - +0.302
     - +0.100
     -
     - 66.4%
   * - Global route and repair (167 hold buffers)
     - +0.276
     - +0.062
     - 0
     - 66.8%
   * - Detailed route, extracted
     - +0.349
     - +0.067
     - 0 router violations
     - 66.8%
   * - ECO stage and final
     - +0.348
     - +0.067
     - 0 router violations
     - 66.8%

Hold before the clock tree is for information only. Cells and SRAMs stay
under the 68% budget after the ECO stage, 1.2 points (about 7,800 um2) to
spare, and the repair stages kept their cap of 70%. In release 1.4 the same
netlist took 58.4% of its larger core after routing.

To see what the blockage does, the same netlist was also placed and routed
once without it, in a copy of the working tree. It passed the gate too
(global route: no overflow, setup +0.313 ns, hold +0.099 ns, 66.5%; routed:
setup +0.332 ns, hold +0.063 ns), but the congestion sat where the plan
expected. ``make congestion_map`` prints the fullest of Metal2 to Metal5 in
each block of 2 x 2 gcells, in tenths of capacity (``@`` is 90% or more), for
the south end of the partition (x = 0 to 700 um from the left, y in um):

::

    with the blockage                                    without it
    144.0 -==##***++++++*%%@%%%%#%%#%%%#%##%%%###%*+#*+===-   -======+=+***+#####***+*#**#%%#%%#**=++*+*+=====-
    129.6 -==####*+++*++#%@%%%%%%*###*#**#**####%%*+*++===-   -=====******+***####*****%*#%@@%@%###%#%***=====-
    115.2 -==#%******#+*+%@%%%%##*##***=+++==+++**+++=====-   -==*==****#*++**+**#####%%#%@@@@%%%%#%@##***====-
    100.8 -==**#***+*#**#%%*#%%%%##*****++++++++**+++=====-   -==*+=***###%#*+*#%%%@@@%%@%@@@@@%%%%%@%#****===-
     86.4 -==+***#**##**#%%###%##*+++*%*++++=++++*+=+=====-   -=====+********#*#%@@@@%%@@@@@@@@%%@@@@@%##**+==-
     72.0 -=+**#%%#+**+*%%%#%#*#==+******+*+=+*+**==++*===-   -======++***+***%@@@@@@@@@@@@@@%#%@@@@@@##***+==-
     57.6 -+**#*#%##*#**#%%%#****=***+*==*++++++*++++*====-   -======++*+*#**#%@@@@@@@@@%@@@@#%#@%%@%%#*#**===-
     43.2 -=+***#****#*****++*+++++*+*===++++=++*+*++*====-   -==++=+++*****+*#%@@@@@#*##%*##*######**+**#+===-

Without the blockage, the gcells of the south end from about x = 300 to
500 um and y = 43 to 130 um reach 90% of their capacity, around the spot of
1.0's overflow. With it the same area stays at 60 to 80%, and the band under
the columns (the left third) carries more. We kept the blockage: the two runs
met timing alike, and the blockage leaves the router's region the room that
a later repair or metal-only change will need.

SRAM read and the macros' clock
-------------------------------

In release 1.4 the SRAM read was the block's smallest margin, +0.040 ns at
sign-off. Its macro clocks arrived with the read registers', 0.008 to
0.025 ns ahead without derates, and the 5% derates turned that into a lag of
about 0.2 ns. The clock tree builder clusters each macro's clock pin with
registers far off. On the first compact tree, built without the change, bank
0's macro clock left the node that it shares with its read register through
four more buffers, by way of a buffer 300 um east at (367, 688) um.

Release 1.5 gives each macro a clock branch of its own after the tree is
built: one ``sg13g2_buf_8`` from the last node of the tree that the macro
shares with its read register (the register that its first read bit reaches
through repeaters), placed at that node's driver, and the macro's clock pin
moved onto it. The idle buffers of the old branch are removed. The shared
path up to the split keeps its pessimism credit. On the compact layout the
split nodes are ``clknet_leaf_0__00196_`` for bank 0 and
``clknet_2_0__f__00196_`` for banks 1 and 2, and five idle buffers were
dropped.

``make timing-groups`` times each bank's read and writes on the final
layouts with the flow's extraction and sign-off's derates, setup at the slow
corner and hold at the fast one, and gives the lead of each read register's
clock over its macro's with the derates taken off. Before is release 1.4's
layout (rebuilt from 3b83845), after is release 1.5's:

.. list-table::
   :header-rows: 1

   * - Bank
     - Clock lead, slow (ns)
     - Read setup (ns)
     - Write setup (ns)
     - Read hold, fast (ns)
     - Write hold, fast (ns)
   * - 0, before
     - +0.022
     - +0.016
     - +4.462
     - +1.746
     - +0.106
   * - 0, after
     - +0.562
     - +0.710
     - +4.152
     - +1.546
     - +0.084
   * - 1, before
     - +0.008
     - +0.126
     - +4.464
     - +1.748
     - +0.098
   * - 1, after
     - +0.651
     - +0.784
     - +4.087
     - +1.476
     - +0.078
   * - 2, before
     - +0.025
     - +0.150
     - +4.458
     - +1.737
     - +0.105
   * - 2, after
     - +0.693
     - +0.830
     - +4.057
     - +1.463
     - +0.067

The lead is far more than the plan's 0.07 ns, because one buffer from the
split node is much faster than the four it replaces. Its cost lands where
there is room: the writes into the macros keep over 4 ns of setup, and the
write hold at the fast corner, with the hold repair of the clock tree and
route stages, stays at +0.067 ns or more. The SRAM read is no longer the
partition's worst path. Sign-off gives the partition +0.440 ns of setup on
its own extraction, against +0.040 ns in 1.4, with hold at +0.053 ns.

Worst paths by group
--------------------

The partition alone and the flat top, on the final layouts with the flow's
extraction (``make timing-groups``), setup at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Group
     - 1.4 (ns)
     - 1.5 (ns)
     - Worst path in 1.5, and the fix
   * - Partition, SRAM reads
     - +0.016
     - +0.710
     - bank 0 into ``u_buffer.read_data[61]``; the macros' own clock branch
   * - Partition, read register through the selector
     - +0.162
     - +0.429
     - ``u_buffer.entry_bin[3]`` to ``u_selector.chosen[15]``, 33 gates; none
       needed
   * - Partition, selector onwards
     - +0.389
     - +0.391
     - ``u_selector.chosen[1]`` to ``u_selector.packed_cells[107]``
   * - Partition, other registers (the worst)
     - +0.371
     - +0.349
     - ``phase_2`` to ``u_calibrator.g_lane[3].u_lane.product[14]``, 21 gates
       and 3 buffers
   * - Partition, link inputs
     - +1.686 (1.2 layout)
     - +1.661
     - ``link_data[125]`` to its link register, 0.756 ns
   * - Partition, inputs from the top
     -
     - +0.411
     - ``datapath_enable`` to the datapath clock gate, 0.393 ns
   * - Partition, outputs to the pair merges
     -
     - +0.767
     - ``u_histogram.hist_bins[6]`` to its port, 0.913 ns
   * - Top, partition outputs to the pair merges
     - +0.553
     - +0.725
     - partition 0's ``packed_count[3]`` into ``u_pair_west``, 4.751 ns
   * - Top, crossing control into the partitions
     - +0.955
     - +0.726
     - ``u_crossing.crossing_index[3]`` to partition 3's ``u_buffer.read_tag[1]``
   * - Top, cutoff (the top's own worst)
     - +0.525
     - +0.576
     - ``u_cutoff.budget[3]`` to ``u_cutoff.east_allowance[2]``, 21 gates
   * - Top, reset to partition 3
     - +1.096
     - +1.199
     - ``core_rst_n`` to partition 3's reset synchronizer, 3.041 ns
   * - Flat top, worst
     - +0.016
     - +0.349
     - a partition's calibrator path, as in the partition alone

No group needed a timing fix beyond the SRAM branches: the top's paths got
shorter with the narrower row, and crossing control's paths to partition 3
kept 0.73 ns. The stage reports of the top read +0.981 ns after placement,
+0.900 ns after the tree (162 hold buffers), +0.522 ns at global route (no
overflow, 691 hold buffers) and +0.576 ns routed and final, with hold at
+0.046 ns. The worst path after the tree and routed is the top's cutoff.

Port budgets and reset split
----------------------------

The partition's port budgets and the reset split were timed again on the
compact layouts, and all of them stand (specification, Partition port
budgets). On the flat top at the slow corner, crossing control to partition
3 took 2.96 ns of the top's 3.5 ns and 1.49 ns of the partition's 2.5 ns; the
pair merge outputs 4.03 ns of the top's 4.3 ns and 0.72 ns of the
partition's 1.7 ns; the west pins to partition 3's reset synchronizers
2.57 ns of the top's 4.5 ns and 0.47 ns of the partition's 1.5 ns. The flat
check (``make check-flat-timing``) passes in both modes at both corners,
with setup +0.349 ns and hold +0.043 ns in functional mode.
