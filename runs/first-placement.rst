First placement
===============

Both levels were placed from the synthesized netlists at commit ed0bb42
(``make place LEVEL=tcs_partition``, then ``make partition_views`` and
``make place LEVEL=tcs_top``). Timing is at the slow corner with placement
parasitics, ideal clocks, scan flops and clock gates in.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - partition
     - global placement
     - +0.560
     - 0
     - -0.665
     - 53.7%
   * - partition
     - detailed placement, repaired
     - +0.972
     - 0
     - -0.654
     - 53.5%
   * - top
     - global placement
     - -3.445
     - -10.30
     - +0.204
     - 85.3% with the partitions
   * - top
     - detailed placement, repaired
     - +1.708
     - 0
     - +0.204
     - 85.2% with the partitions

Partition
---------

The core is 755.04 by 1020.60 um. The three SRAM columns stand at the west
edge as planned: A (R90) with its pins east, a 50.84 um channel, B (R270)
facing A, and C (R90) back to back with B at 5.24 um. The worst setup path at
global placement is SRAM B's read (5.47 ns access) into the read register,
with 0.56 ns to spare::

    u_buffer.g_bank[1].u_sram.u_macro/A_DOUT[53]   5.470   5.470
    max_cap3689/X (sg13g2_buf_1)                    0.377   5.851
    u_buffer.read_data[117]/D                               6.139
    slack (MET)                                             0.560

The hold misses are write data into the SRAMs' ``A_DIN`` pins, which need
about 1 ns of hold at the slow corner. They are left for hold repair after the
clock tree. Scan stitching gave chains of 540, 540 and 539 flops on
``core_clk`` and 242 on ``ring_clk``.

Metal5 straps parallel to the rails over the logic left bands of rails with no
via to TopMetal1 (PDN-0178), so the partition grid is Metal1 rails and
TopMetal1 straps every 25.2 um, with Metal5 drawn only over each SRAM's
supply bars.

Top
---

The die is 3175.20 by 1270.08 um (5:2), with 29.76 um channels, a 26.46 um
south margin and a 207.90 um strip. Without one TopMetal1 strap pair down each
channel the strip's grid was cut off from the TopMetal2 straps (PSM-0069), so
the channels carry them.

The global placement miss is five endpoints of the west pair's adder for
histogram bin 31. Before repair its unsized gates drive 0.10 to 0.17 pF of
wire with slews of 1 to 1.8 ns::

    u_partition_0/hist_bins[156]                    0.565   0.565
    max_length3350/X (sg13g2_buf_1)   0.174 pF      0.917   1.486
    _17970_/Y (sg13g2_xnor2_1)        0.099 pF      1.469   3.137
    ...
    u_pair_west.pair_hist[189]/D                            9.992
    slack (VIOLATED)                                        -3.445

Detailed placement's repair sizes them and meets timing with 1.7 ns to spare.
The placement regions hold only the units' registers, because synthesis keeps
unit names on registers alone. In an earlier trial, regions that also took the
logic in front of the registers lost the top's slack after detailed placement
(from +1.27 to -1.05 ns). Three trials with slightly different scripts gave
-0.18, +0.45 and -3.45 ns at global placement, so the figure there is
unstable and stays open against the plan's -0.365 ns for a first placement.

A trial global route outside the flow, with half of Metal2 and 30% of Metal3
to TopMetal1 held back, left 48 gcell edges over the reduced capacity in the
partition and 5,962 in the top strip, all within the held-back tracks. Packed
at 1.44 um, the lane pins drew wires along the north edge, where the strip was
most crowded, so they are now spread over the frame region at 1.92 um.

Not run yet: clock trees, global routing in the flow, hold at the fast
corner, static IR drop.
