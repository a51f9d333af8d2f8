Static IR drop, release 1.0
===========================

The specification allows 3% of static drop per rail, shared between the
levels because their drops add: 1.0% for the top, from its feed points to the
partitions' straps and its own cells, and 2.0% for a partition, from its
TopMetal1 straps to its cells and SRAMs. The figures come from the sign-off
command's ``power`` and ``ir`` checks in the release run of commit ec5699f (a
clean clone, ``make signoff SIGNOFF_OPTIONS=--record``).

Power is at the typical corner (1.20 V, 25 C) with the activity of the
testbench's workload run on the final netlist and its extracted parasitics,
over the full-load stretch from the bench's ``busy_start_ns`` to
``busy_end_ns`` (51,479 to 73,644 ns). The activity comes from a run without
cell delays, so glitch power is left out. The drop is static, with every
source taken as ideal.

.. list-table::
   :header-rows: 1

   * - Level
     - Feed points
     - Power the figure rests on
     - VDD drop
     - VSS drop
   * - ``tcs_partition``
     - its 29 VDD and 30 VSS strap shapes on TopMetal1
     - 21.96 mW (cells 15.04 mW, SRAMs 6.92 mW)
     - 0.082% (0.98 mV)
     - 0.153% (1.84 mV)
   * - ``tcs_top``
     - both ends of every TopMetal2 strap on the west and east die edges,
       52 VDD and 50 VSS points
     - 110.80 mW (own cells 22.96 mW, four partitions at 21.96 mW each)
     - 0.312% (3.74 mV)
     - 0.306% (3.67 mV)

The worst points are near the middle of the strip, where the TopMetal2
straps are furthest from their fed ends: a clock buffer of ``core_clk`` at
(1602.00, 1148.61) um for VDD and (1602.00, 1145.73) um for VSS at the top,
and a clock buffer among the SRAM columns in the partition, at (103.92,
751.71) um. Added up, the two levels drop at most 0.39% on VDD and 0.46% on
VSS against the 3% per rail: 0.31% of the top's 1.0% share on either rail,
and 0.08% and 0.15% of the partition's 2.0%. The drop of the chip's own grid up to the feed points comes
on top of these.

The report lines::

    tcs_partition  drop/VDD  0.081667 % (at most 2), 0.98 mV at clkbuf_5_4__f__00193_ (103.92, 751.712)
    tcs_partition  drop/VSS  0.15308 % (at most 2), 1.84 mV at clkbuf_5_4__f__00193_ (103.92, 748.829)
    tcs_top        drop/VDD  0.31208 % (at most 1), 3.74 mV at clkbuf_2_0__f_core_clk (1602, 1148.61)
    tcs_top        drop/VSS  0.30617 % (at most 1), 3.67 mV at clkbuf_2_0__f_core_clk (1602, 1145.73)
    tcs_top        power     each tcs_partition counts with the 21.96 mW of its own run

Both runs state the same window in their power notes ("activity is counted
from 51479 to 73644 ns of the run's 73644.3"). Until release 1.0 the power
was the average over the whole workload run, of which about two thirds load
the ring and idle; the record of the closure runs gives the figures before.

Feed points from the layout
---------------------------

The top's feed points were typed in before its core moved one row up. They
lay 3.78 um below the centre of every 10 um strap, and the 2.5 um ``VSS``
strap at y = 14.0 um had none. They are now written from the final layout's
TopMetal2 straps by ``make feed-points``. The top's IR check alone
(``signoff run signoff/tcs_top.toml --only ir``) on the release 1.0 build
gave:

.. list-table::
   :header-rows: 1

   * - Feed points
     - VDD points
     - VSS points
     - VDD drop
     - VSS drop
   * - typed in, release 1.0 run
     - 52
     - 50
     - 0.31208% (3.74 mV)
     - 0.30617% (3.67 mV)
   * - from the layout
     - 52
     - 52
     - 0.31208% (3.74 mV)
     - 0.30608% (3.67 mV)

The worst points stay at the clock buffer of ``core_clk`` at (1602.00,
1148.61) um for VDD and (1602.00, 1145.73) um for VSS, in the middle of the
strip and far from every feed point, so neither change moves them. The VSS
average drop fell from 1.99 to 1.98 mV.

Release 1.1
-----------

The release run of commit 05ea3d2 fed the top at the 50 ``VDD`` and 52
``VSS`` points written from its own layout (25 and 26 straps, the two narrow
ones included, 1 um in from each end at x = 1.0 and 3117.56 um). Both levels
at the typical corner over the full-load stretch:

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD drop, worst point
     - VSS drop, worst point
   * - ``tcs_partition``
     - 16.67 mW
     - 0.044% (0.523 mV), ``clkbuf_2_0__f__00196_`` at (429.36, 541.05) um
     - 0.063% (0.753 mV), ``clkbuf_2_3__f__00194_`` at (103.44, 831.99) um
   * - ``tcs_top``
     - 79.37 mW, partitions included
     - 0.192% (2.30 mV), ``_17901_`` at (1526.12, 1051.12) um
     - 0.184% (2.21 mV), ``clkbuf_3_2__f__01364_`` at (1205.24, 1152.60) um

The drops fell with the power, from 0.082% and 0.153% in the partition and
0.312% and 0.306% at the top in release 1.0. Added up, the two levels drop
at most 0.236% on ``VDD`` and 0.247% on ``VSS``, against the 3% limit.

