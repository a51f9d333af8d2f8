Full-load power of release 1.1
==============================

Release 1.1 had to bring the standard cells of both levels at least 20%
below release 1.0 at full load: 18.9 mW for a partition with its three SRAMs
and 94.0 mW for the whole block. Every figure here is the sign-off power
check of a routed, extracted layout, at the typical corner over the
workload's full-load stretch (51,479 to 73,644 ns) with zero-delay activity,
as in 1.0. Before the clock tree a gated net's slew caps its toggle rate,
and without wire parasitics the clock wires are missing, so no figure of an
earlier stage was used to judge a step.

Where the power went
--------------------

The register group record of 1.0 (``runs/power-groups.rst``) found 888 flops
of a partition that load once per crossing but saw 3.26 clock edges per
crossing, 5.5 mW of its 15.0 mW of standard-cell power, and about 2,000 such
flops at the top. The SRAMs were already enabled only on their read and
write cycles. Release 1.1 gives each group its own clock gate and drops its
load multiplexers (``doc/specification.rst``, Register group gates).

Steps
-----

Each step was measured with ``signoff run ... --only power`` on a routed
build of the working tree at the commit named. The top's own figure leaves
out the partitions, whose power the whole run adds from the partition's
run. The whole block is the top's own cells and four partitions.

.. list-table::
   :header-rows: 1

   * - Build
     - Partition (mW)
     - Sequential / clock / combinational / SRAM
     - Top's own cells (mW)
     - Sequential / clock / combinational
     - Whole block (mW)
   * - release 1.0 (ec5699f, release run)
     - 21.96
     - 8.26 / 2.63 / 4.14 / 6.92
     - 22.96
     - 13.11 / 4.68 / 5.17
     - 110.80
   * - clock gates (fe08c5f, 1.1 outline, no strip regions)
     - 16.59
     - 4.98 / 2.12 / 2.58 / 6.92
     - 12.34
     - 6.08 / 3.29 / 2.97
     - 78.71
   * - transition limits and ECO hold margin (56e9262)
     - 16.49
     - 4.81 / 1.98 / 2.78 / 6.92
     - 12.30
     - 5.94 / 3.25 / 3.11
     - 78.24
   * - release 1.1 (05ea3d2, release run)
     - 16.67
     - 4.80 / 2.16 / 2.79 / 6.92
     - 12.68
     - 5.93 / 3.42 / 3.33
     - 79.37

The gates took the partition's standard cells from 15.04 to 9.67 mW and the
top's from 22.96 to 12.34 mW at the first measurement. Sequential power fell
most, since most flops now see one edge per crossing, and the combinational
power with it, since the load multiplexers are gone. The clock trees lost
less, because the tree above each gate still runs in every cycle. The
transition limits added repair buffers but took out slow edges, and the
ECO's hold repair to 0.03 ns instead of 0.1 ns left out 359 hold cells in
the partition, so the net change was small.

The release build reads 0.19 mW more in the partition and 0.38 mW more at
the top than the second step, most of it clock power (1.98 to 2.16 mW and
3.25 to 3.42 mW). Its detailed placement moves every clock gate beside the
flops it clocks, because at the top one gate left 430 um from its branch
drove it at 0.32 ns, over the clock transition limit. That shortens the
gated nets but lengthens the nets into the gates, which run in every cycle.
The release meets both goals with 2.2 mW (partition) and 14.6 mW (block) to
spare, so the limit was kept and the power left as measured.

Release 1.1 by register group
-----------------------------

``make register-groups`` on the release run gives the same table as for 1.0,
with the clock edges that each group now sees. The load condition column
still names the 1.0 condition, which the gate's enable now carries.

The tables were written by ``scripts/register_groups.py`` from the release
run's power reports and an RTL run of the workload at 05ea3d2.

.. list-table:: tcs_partition, u_partition_0 in simulation, 933 crossings in 3037 core cycles
   :header-rows: 1

   * - Group
     - Flops
     - Load condition
     - Loads per crossing
     - New data per crossing
     - Clock edges per crossing
     - Power (mW)
     - Share of standard cells (%)
   * - read word
     - 147
     - ``u_buffer.read_capture``
     - 1.00
     - 0.99
     - 1.00
     - 0.487
     - 5.0
   * - shared lanes
     - 76
     - ``phase_2``, ``phase_3``
     - 2.00
     - 2.00
     - 2.00
     - 0.469
     - 4.8
   * - single lanes
     - 152
     - ``phase_2``
     - 1.00
     - 1.00
     - 1.00
     - 0.468
     - 4.8
   * - cutoff table
     - 90
     - ``cutoff_valid``, ``!datapath_enable``, ``phase_3``
     - 2.00
     - 2.00
     - 3.26
     - 0.467
     - 4.8
   * - link
     - 128
     - every cycle
     - 3.26
     - 1.00
     - 1.26
     - 0.462
     - 4.7
   * - write word
     - 146
     - ``phase_5``
     - 1.00
     - 1.00
     - 1.00
     - 0.450
     - 4.6
   * - packing
     - 173
     - ``phase_2``
     - 1.00
     - 0.99
     - 1.00
     - 0.420
     - 4.3
   * - histogram
     - 160
     - ``phase_5``
     - 1.00
     - 1.00
     - 1.00
     - 0.349
     - 3.6
   * - slots
     - 112
     - ``phase_1``
     - 1.00
     - 1.00
     - 1.00
     - 0.347
     - 3.6
   * - first codes
     - 96
     - ``phase_3``
     - 1.00
     - 1.00
     - 1.00
     - 0.337
     - 3.5
   * - buffer control
     - 26
     - every cycle (some), ``phase_1``, ``phase_2``, ``!datapath_enable``, ``phase_5``
     - 3.26
     - 3.00
     - 3.26
     - 0.172
     - 1.8
   * - second codes
     - 32
     - ``phase_4``
     - 1.00
     - 1.00
     - 1.00
     - 0.132
     - 1.3
   * - vote
     - 15
     - ``phase_1``, ``phase_3``, ``phase_5``
     - 2.77
     - 2.63
     - 3.26
     - 0.089
     - 0.9
   * - control
     - 7
     - every cycle
     - 3.26
     - 3.24
     - 3.26
     - 0.061
     - 0.6
   * - selection
     - 17
     - ``phase_1``
     - 1.00
     - 0.99
     - 1.00
     - 0.049
     - 0.5
   * - held configuration
     - 240
     - ``held_load``
     - 0.00
     - 0.00
     - 0.00
     - 0.030
     - 0.3
   * - reset synchronizers
     - 6
     - every cycle
     - 3.26
     - 0.00
     - 1.40
     - 0.016
     - 0.2
   * - ring stages
     - 240
     - ``ring_shift``
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.0
   * - clock tree, u_datapath_gate branch
     - (66 cells)
     - 
     - 
     - 
     - 3.26
     - 0.665
     - 6.8
   * - clock tree, u_selector.u_pack_gate branch
     - (30 cells)
     - 
     - 
     - 
     - 1.00
     - 0.175
     - 1.8
   * - clock tree, u_buffer.u_read_gate branch
     - (27 cells)
     - 
     - 
     - 
     - 1.00
     - 0.172
     - 1.8
   * - clock tree, u_link_input.u_link_gate branch
     - (23 cells)
     - 
     - 
     - 
     - 1.26
     - 0.172
     - 1.8
   * - clock tree, u_calibrator.u_shared_lane_gate branch
     - (15 cells)
     - 
     - 
     - 
     - 2.00
     - 0.161
     - 1.7
   * - clock tree, u_calibrator.u_single_lane_gate branch
     - (26 cells)
     - 
     - 
     - 
     - 1.00
     - 0.159
     - 1.6
   * - clock tree, u_buffer.u_write_gate branch
     - (27 cells)
     - 
     - 
     - 
     - 1.00
     - 0.127
     - 1.3
   * - clock tree, u_router.u_slot_gate branch
     - (22 cells)
     - 
     - 
     - 
     - 1.00
     - 0.126
     - 1.3
   * - clock tree, u_histogram.u_bin_gate branch
     - (32 cells)
     - 
     - 
     - 
     - 1.00
     - 0.113
     - 1.2
   * - clock tree, u_calibrator.u_code_gate branch
     - (16 cells)
     - 
     - 
     - 
     - 1.00
     - 0.106
     - 1.1
   * - clock tree, core_clk branch
     - (9 cells)
     - 
     - 
     - 
     - 3.26
     - 0.085
     - 0.9
   * - clock tree, u_calibrator.u_second_code_gate branch
     - (7 cells)
     - 
     - 
     - 
     - 1.00
     - 0.039
     - 0.4
   * - clock tree, u_selector.u_select_gate branch
     - (6 cells)
     - 
     - 
     - 
     - 1.00
     - 0.030
     - 0.3
   * - clock tree, ring_clk branch
     - (10 cells)
     - 
     - 
     - 
     - 0.47
     - 0.025
     - 0.3
   * - clock tree, u_ring.u_held_gate branch
     - (42 cells)
     - 
     - 
     - 
     - 0.00
     - 0.002
     - 0.0
   * - clock tree, u_ring.u_shift_gate branch
     - (40 cells)
     - 
     - 
     - 
     - 0.00
     - 0.000
     - 0.0
   * - combinational cells
     - 
     - 
     - 
     - 
     - 
     - 2.793
     - 28.6
   * - SRAMs
     - 
     - 
     - 
     - 
     - 
     - 6.920
     - 
   * - total
     - 1863
     - 
     - 
     - 
     - 
     - 16.672
     - 100.0

.. list-table:: tcs_top, dut in simulation, 933 crossings in 3037 core cycles
   :header-rows: 1

   * - Group
     - Flops
     - Load condition
     - Loads per crossing
     - New data per crossing
     - Clock edges per crossing
     - Power (mW)
     - Share of standard cells (%)
   * - pair lists
     - 376
     - ``strobe_accepted``
     - 1.00
     - 0.99
     - 1.00
     - 1.103
     - 8.7
   * - pair histograms
     - 378
     - every cycle
     - 3.26
     - 1.00
     - 1.00
     - 0.841
     - 6.6
   * - lanes
     - 225
     - every cycle (some), ``strobe_accepted``
     - 3.26
     - 1.99
     - 1.01
     - 0.692
     - 5.5
   * - frame
     - 231
     - ``crossing_start``, ``!held_enable``
     - 1.00
     - 1.00
     - 1.07
     - 0.674
     - 5.3
   * - even holds
     - 320
     - ``hold_load``
     - 1.00
     - 1.00
     - 1.00
     - 0.671
     - 5.3
   * - window
     - 124
     - every cycle
     - 3.26
     - 1.00
     - 1.00
     - 0.407
     - 3.2
   * - suffix
     - 124
     - every cycle
     - 3.26
     - 1.00
     - 1.00
     - 0.279
     - 2.2
   * - crossing control
     - 45
     - every cycle (some), ``strobe_accepted``
     - 3.26
     - 3.24
     - 3.26
     - 0.270
     - 2.1
   * - delay line
     - 36
     - every cycle
     - 3.26
     - 3.25
     - 3.26
     - 0.254
     - 2.0
   * - pair cutoff
     - 34
     - every cycle
     - 3.26
     - 2.70
     - 3.26
     - 0.224
     - 1.8
   * - header numbers
     - 104
     - ``number_write``
     - 1.00
     - 1.00
     - 1.00
     - 0.176
     - 1.4
   * - header cutoffs
     - 72
     - every cycle (some), ``cutoff_valid``
     - 3.26
     - 0.88
     - 1.25
     - 0.163
     - 1.3
   * - header votes
     - 40
     - ``vote_write``
     - 1.00
     - 0.95
     - 1.00
     - 0.069
     - 0.5
   * - cutoff result
     - 16
     - every cycle
     - 3.26
     - 0.98
     - 1.00
     - 0.046
     - 0.4
   * - lane count
     - 7
     - ``lane_count_load``
     - 0.00
     - 0.00
     - 3.26
     - 0.042
     - 0.3
   * - reset synchronizers
     - 6
     - every cycle
     - 3.26
     - 0.00
     - 1.40
     - 0.016
     - 0.1
   * - ring
     - 8
     - ``held_load``, ``ring_shift``
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.0
   * - clock tree, u_datapath_gate branch
     - (62 cells)
     - 
     - 
     - 
     - 3.26
     - 0.988
     - 7.8
   * - clock tree, core_clk branch
     - (30 cells)
     - 
     - 
     - 
     - 3.26
     - 0.627
     - 4.9
   * - clock tree, u_pair_east.u_hist_gate branch
     - (46 cells)
     - 
     - 
     - 
     - 1.00
     - 0.224
     - 1.8
   * - clock tree, u_frame.u_lane_gate branch
     - (41 cells)
     - 
     - 
     - 
     - 1.00
     - 0.202
     - 1.6
   * - clock tree, u_pair_west.u_hist_gate branch
     - (33 cells)
     - 
     - 
     - 
     - 1.00
     - 0.187
     - 1.5
   * - clock tree, u_frame.u_frame_gate branch
     - (44 cells)
     - 
     - 
     - 
     - 1.00
     - 0.174
     - 1.4
   * - clock tree, u_pair_west.u_hold_gate branch
     - (25 cells)
     - 
     - 
     - 
     - 1.00
     - 0.158
     - 1.2
   * - clock tree, u_pair_east.u_hold_gate branch
     - (34 cells)
     - 
     - 
     - 
     - 1.00
     - 0.133
     - 1.1
   * - clock tree, u_pair_east.u_list_gate branch
     - (30 cells)
     - 
     - 
     - 
     - 1.00
     - 0.132
     - 1.0
   * - clock tree, u_pair_west.u_list_gate branch
     - (32 cells)
     - 
     - 
     - 
     - 1.00
     - 0.113
     - 0.9
   * - clock tree, u_cutoff.u_suffix_gate branch
     - (21 cells)
     - 
     - 
     - 
     - 1.00
     - 0.105
     - 0.8
   * - clock tree, u_cutoff.u_window_gate branch
     - (26 cells)
     - 
     - 
     - 
     - 1.00
     - 0.086
     - 0.7
   * - clock tree, u_frame.u_number_gate branch
     - (23 cells)
     - 
     - 
     - 
     - 1.00
     - 0.075
     - 0.6
   * - clock tree, u_frame.u_cutoff_gate branch
     - (13 cells)
     - 
     - 
     - 
     - 1.00
     - 0.073
     - 0.6
   * - clock tree, ring_clk branch
     - (21 cells)
     - 
     - 
     - 
     - 0.47
     - 0.053
     - 0.4
   * - clock tree, u_cutoff.u_result_gate branch
     - (6 cells)
     - 
     - 
     - 
     - 1.00
     - 0.050
     - 0.4
   * - clock tree, u_frame.u_vote_gate branch
     - (7 cells)
     - 
     - 
     - 
     - 1.00
     - 0.043
     - 0.3
   * - clock tree, u_ring.u_held_gate branch
     - (1 cells)
     - 
     - 
     - 
     - 0.00
     - 0.002
     - 0.0
   * - clock tree, u_ring.u_shift_gate branch
     - (2 cells)
     - 
     - 
     - 
     - 0.00
     - 0.000
     - 0.0
   * - combinational cells
     - 
     - 
     - 
     - 
     - 
     - 3.330
     - 26.3
   * - partitions (their own power)
     - 
     - 
     - 
     - 
     - 
     - 66.690
     - 
   * - total
     - 2146
     - 
     - 
     - 
     - 
     - 79.371
     - 100.0


Idle power
----------

The project's idle check measures the final netlists with extracted
parasitics over the bench's idle window against its busy one. In release
1.0 it read 4.37 mW idle against 85.38 mW busy, 5.11%. In release 1.1 it
read 1.80 mW idle against 52.48 mW busy, 3.43%, under the
limit of 15%. The check counts only what its own power analysis of the
netlists sees, so its busy figure is not the sign-off one.
