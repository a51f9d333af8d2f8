Timing of release 1.4
=====================

Release 1.2's layouts at 6.25 ns
--------------------------------

Before any RTL change we timed release 1.2's layouts (rebuilt from commit
58083d3 and equal to its digests) at 6.25 ns, with the functional
constraints of commit 89b1a3c. ``make timing-groups`` runs OpenSTA on the
partition alone and on the flat top, whose four instances take the
partition's netlist and parasitics, with the layouts' own extraction and
sign-off's 5% derates. Setup is taken at the slow corner and hold at the fast
one, in the functional mode only. Where a path crosses a partition edge we
give the partition's share of the delay, and the net across the edge is
counted with the top. The last column times the same start and end under
release 1.2's constraints (``TIMING_GROUPS_COMPARE=58f1d71``), which also
had 3.5 ns instead of 4.3 ns outside the partition's outputs to the pair
merges, and reset bounds of 3.5 ns in the partition and 7.299 ns at the top.

.. list-table::
   :header-rows: 1
   :widths: 22 10 52 10

   * - Group
     - Slack at 6.25 ns
     - Worst path
     - Same path at 7.299 ns
   * - Partition, SRAM read into the read register
     - -0.103
     - ``u_buffer.g_bank[0].u_sram.u_macro`` (``A_DOUT[1]``) to
       ``u_buffer.read_data[1]``, 5.679 ns from the macro's clock pin
     - +0.946
   * - Partition, read register through the selector
     - -0.088
     - ``u_buffer.entry_bin[1]`` to ``u_selector.chosen[15]``, 28 gates and
       2 buffers
     - +0.961
   * - Partition, selector onwards
     - +0.030
     - ``u_selector.chosen[0]`` to ``u_selector.packed_cells[94]``, 22 gates
     - +1.079
   * - Partition, link inputs
     - +1.686
     - ``link_data[10]`` to ``u_link_input.link_words[10]``, 0.766 ns in the
       partition
     - +2.735
   * - Partition, inputs from the top
     - +0.147
     - ``datapath_enable`` to the datapath clock gate
       ``u_datapath_gate.u_gate``, 0.700 ns in the partition
     - +1.196
   * - Partition, outputs to the pair merges
     - +0.460
     - ``u_link_input.hist_bunch[1]`` to ``hist_bunch[1]``, 1.225 ns in the
       partition
     - +2.309
   * - Partition, resets (1.5 ns max delay)
     - +0.637
     - ``ring_rst_n`` to ``u_ring_clear.released``, 0.638 ns
     - +2.637
   * - Partition, ``ring_clk``
     - +5.214
     - ``u_ring.stages[239]`` to ``u_ring.held[239]``, under the ring-to-core
       max delay
     - +6.263
   * - Partition, other register paths
     - +0.248
     - ``phase_2`` to ``u_calibrator.g_lane[2].u_lane.product[14]``
     - +1.296
   * - Partition, hold at fast
     - +0.082
     - ``link_data[17]`` to ``u_link_input.link_words[17]``
     - not timed
   * - Flat top, across partition edges into the pair merges
     - +0.208
     - ``u_partition_2/u_selector.packed_count[3]`` to
       ``u_pair_east.pair_cells[174]``, 5.336 ns, of which 0.776 ns in the
       partition
     - +1.257
   * - Flat top, from the top into the partitions (``crossing_start``)
     - +0.511
     - ``u_crossing.crossing_start`` to partition 3's link gate
       ``u_link_input.u_link_gate.u_gate``, 4.412 ns, of which 1.347 ns in
       the partition
     - +1.560
   * - Flat top, ``crossing_start`` to the router's slot gate
     - +0.666
     - to partition 3's ``u_router.u_slot_gate.u_gate``, 4.328 ns, of which
       1.263 ns in the partition
     - +1.715
   * - Flat top, ``crossing_start`` to the buffer's registers
     - +0.687
     - to partition 3's ``u_buffer.address[3]``, 4.786 ns, of which 1.721 ns
       in the partition
     - +1.736
   * - Flat top, resets from the west pins
     - +2.045
     - ``ring_rst_n`` to partition 3's ``u_ring_clear.released``, 2.231 ns,
       of which 1.553 ns at the top (4.5 ns bound) and 0.678 ns in the
       partition (1.5 ns bound). Partitions 2, 1 and 0 are reached in 2.068,
       1.718 and 1.126 ns.
     - +4.844
   * - Flat top, crossing control
     - +1.946
     - ``u_core_reset.released`` to the recovery check of
       ``u_crossing.crossing_number[11]``
     - +2.995
   * - Flat top, pair merges from top registers
     - +0.422
     - ``u_cutoff.cutoff_bin[0]`` to ``u_pair_east.odd_allowance[3]``
     - +1.471
   * - Flat top, cutoff
     - +0.308
     - ``u_pair_west.pair_hist[13]`` to ``u_cutoff.window[2]``, 17 gates
     - +1.357
   * - Flat top, frame
     - +0.587
     - ``u_pair_west.pair_count[0]`` to ``u_frame.frame[16]``
     - +1.636
   * - Flat top, lanes
     - +0.488
     - ``u_frame.lane_data[31]`` to ``lane_data[31]``
     - +1.537
   * - Flat top, worst
     - -0.103
     - the SRAM read of ``u_partition_0``, as in the partition
     - +0.946
   * - Flat top, hold at fast
     - +0.086
     - ``u_cutoff.stage_index[3]`` to the scan data pin of
       ``u_frame.entry_number[44]``
     - not timed

Only the SRAM read and the selector's first stage miss at 6.25 ns, both
inside the partition, and the SRAM read is also the flat top's worst path.
Of the plan's projections, the SRAM read (about +0.15 ns) is replaced by
-0.103 ns, on a path that was already the partition's worst at 7.299 ns,
while the selector (-0.09 ns) and ``packed_count`` into the pair merge
(+0.21 ns) came out as projected. The projected top worst of +0.29 ns
becomes +0.208 ns across the partition edges and +0.308 ns on the top's own
register paths, and ``crossing_start``, which the plan left to be timed, has
+0.511 ns to partition 3's link gate.

First synthesis and placement at 6.25 ns
-----------------------------------------

The first 6.25 ns run took the 1.2 RTL with the wrap (no other RTL change),
the constraints of this release and the unchanged layout scripts, with scan
flops, clock gates, the 5% derates and the clock uncertainty in. The flow's
figures at each stage are at the slow corner, with ideal clocks before the
tree and the flow's own extraction after routing:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``tcs_partition`` setup / hold (ns)
     - ``tcs_top`` setup / hold (ns)
   * - Synthesis, estimate of the layout
     - -0.05 (to ``hist_vote_fail``)
     - +0.01
   * - Placement
     - +0.092 / -0.696 (before hold repair)
     - +0.933 / +0.250
   * - Clock tree, after repair
     - +0.005 / +0.101 (369 hold buffers)
     - +0.913 / +0.101 (130 hold buffers)
   * - Routing and the ECO stage
     - +0.013 / +0.080 (no repair needed)
     - +0.627 / +0.067

The worst paths at placement and after the tree were the SRAM reads into
the read register (``u_buffer.g_bank[0]`` to ``read_data[8]``, +0.092 ns
placed, +0.005 ns after the tree), then the other banks' reads at +0.14 to
+0.24 ns. Placed timing was inside 5% of the period (0.31 ns) at both levels
from the first run, so the layout went on to routing without a change. The
synthesized partition has 207,468 um2 of cells against 205,206 um2 in 1.2
(+2,262 um2, within the 4,300 um2 that the fixed outline leaves), and the
floorplan and scan check puts it at 53.7% with 1,863 scan flops and the
11,960.5 um2 of spares, inside the 50 to 54% band.

The read path met without useful skew and without the free edge. The macro
clock still arrives after the read register's, by 0.197 ns against 0.183 ns
in 1.2, but the repair at 6.25 ns sized the two inverters on the SRAM output
up (``inv_4`` and ``inv_8``, 0.113 ns against 0.174 ns), and the sharper
clock edges gave a faster access (5.478 against 5.499 ns), a shorter register
setup (0.305 against 0.322 ns) and more common path (0.108 against 0.081 ns).
Together that moved the path from -0.103 ns to +0.016 ns on the flow's
extraction:

::

    1.650 ^ u_buffer.g_bank[0].u_sram.u_macro/A_CLK
    7.127 ^ u_buffer.g_bank[0].u_sram.u_macro/A_DOUT[8]
    7.192 v rebuffer2793/Y (sg13g2_inv_4)
    7.237 ^ rebuffer2794/Y (sg13g2_inv_8)
    7.240 ^ u_buffer.read_data[8]$_DFF_PP0_/D
    7.703 ^ u_buffer.read_data[8]$_DFF_PP0_/CLK
    7.257   data required time
    0.016   slack (MET)

The margin is small, and the sign-off extraction gives +0.040 ns. Clocking
the macros earlier, from a branch of their own, is the next step if a
later change costs the path time; the SRAM inputs have about 4 ns to give.

Release
-------

The release run of 3b83845 (``runs/release-1.4.rst``) rebuilt both levels
with the clock slew repair of 46fa96f, which splits a long clock net once
for each side of its driver. The partition came out identical to the first
6.25 ns layout, since no clock net of it needed a split. At the top, the
two new buffers in the strip changed the tree: the flow's final setup slack
went from +0.627 to +0.524 ns and hold from +0.067 to +0.069 ns, and the
worst clock edge on the sign-off extraction from 0.279 to 0.234 ns. The
sign-off runs read:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow, func (ns)
     - Hold, fast (ns)
     - Worst path
   * - ``tcs_partition_160``
     - +0.040
     - +0.102
     - the SRAM read of bank 0 into ``u_buffer.read_data[8]``
   * - ``tcs_top_160``, with the partition's views
     - +0.514
     - +0.103
     - the cutoff, ``u_cutoff.budget[1]`` to ``u_cutoff.cutoff_bin[2]``
   * - flat top, both netlists (own check)
     - +0.016
     - +0.037
     - setup: a partition's SRAM read on the flow's extraction; hold:
       ``scan_in[18]`` to a scan data pin under the functional constraints

Every corner and mode, and the worst path of each group on the release
layouts, are in the release record. The SRAM read keeps the smallest margin
of the block, +0.040 ns at sign-off; the read register through the selector
has +0.162 ns, and the rest of the partition +0.305 ns or more.
