Power of release 1.4
====================

What the workload carries
-------------------------

The sign-off command reads power on the locked workload at the signed-off
period, here 6.25 ns. That workload sets its traffic per core cycle: its
strobes come every three or four core cycles, 933 crossings in 3,037 core
cycles over the full-load stretch at 7.299 ns and 932 in 3,035 at 6.25 ns. At 6.25 ns a crossing
then lasts 18.75 to 25 ns, so the block takes up to a third more crossings
per second than the 25 ns crossing of the LHC allows (1.23 times as many on
this workload's mix). Every power figure of 1.4 is read at that load, so it
is above what the block draws in a real 25 ns machine at 160 MHz. The power
goals of the 160 MHz configurations, 22.0 mW a partition and 109.7 mW for
the block, are release 1.1's 18.9 and 94.0 mW scaled by 160/137, in step
with that load.

What was run
------------

``make register-groups`` splits a sign-off run's power report into the
register groups of the specification, each with its flops, its clock tree
branch behind its gate, and the loads per crossing from an RTL run of the
same workload. It was run twice from this checkout, with the tables of
``scripts/register_groups.txt``:

* release 1.4: on the release build of 3b83845
  (``runs/release-1.4.rst``), with its sign-off runs of
  ``tcs_partition_160`` and ``tcs_top_160``, and the RTL run at 6.25 ns
  (932 crossings in 3,035 core cycles);
* release 1.3: on a build of d0a922c's own flow in a clone of that commit
  (``make final`` of both levels and the wrap change), with
  ``signoff run ... --only bench,power`` of ``tcs_partition`` and
  ``tcs_top_wrap`` into the folders that a full run uses, and the RTL run at
  7.299 ns (``CORE_PERIOD_NS=7.299``). Its partition power, 16.371 mW,
  equals 1.3's release record. The sign-off command counts a partition's
  power at the top only from a full run of its own on the same GDS, which
  this build did not have, so the 1.3 top's run holds the top's own cells
  only: 12.166 mW, which with four partitions of 16.371 mW gives the
  77.65 mW of 1.3's record.

``make register-groups-compare`` then set each level's two tables side by
side (``scripts/register_groups_compare.py``). The tables below are its
output.

Partition
---------

The partition's figures are those of ``u_partition_0``. Power is in mW at
the typical corner over the full-load stretch; the clock edges per crossing
are those of 1.4 (1.3's are the same to 0.01 but for the reset
synchronizers, 1.40, and the ring clock, 0.47, whose periods do not scale).

.. list-table:: partition, power by register group
   :header-rows: 1

   * - Group
     - Flops (1.4)
     - Clock edges per crossing (1.4)
     - Power 1.3 (mW)
     - Power 1.4 (mW)
     - 1.4 / 1.3
   * - read word
     - 147
     - 1.00
     - 0.484
     - 0.573
     - 1.18
   * - single lanes
     - 152
     - 1.00
     - 0.465
     - 0.548
     - 1.18
   * - shared lanes
     - 76
     - 2.00
     - 0.468
     - 0.547
     - 1.17
   * - cutoff table
     - 90
     - 3.26
     - 0.468
     - 0.546
     - 1.17
   * - link
     - 128
     - 1.26
     - 0.459
     - 0.535
     - 1.17
   * - write word
     - 146
     - 1.00
     - 0.451
     - 0.530
     - 1.18
   * - packing
     - 173
     - 1.00
     - 0.416
     - 0.481
     - 1.16
   * - slots
     - 112
     - 1.00
     - 0.347
     - 0.410
     - 1.18
   * - histogram
     - 160
     - 1.00
     - 0.353
     - 0.409
     - 1.16
   * - first codes
     - 96
     - 1.00
     - 0.336
     - 0.388
     - 1.15
   * - buffer control
     - 26
     - 3.26
     - 0.172
     - 0.200
     - 1.16
   * - second codes
     - 32
     - 1.00
     - 0.132
     - 0.155
     - 1.17
   * - vote
     - 15
     - 3.26
     - 0.089
     - 0.110
     - 1.24
   * - control
     - 7
     - 3.26
     - 0.061
     - 0.070
     - 1.15
   * - selection
     - 17
     - 1.00
     - 0.049
     - 0.058
     - 1.18
   * - held configuration
     - 240
     - 0.00
     - 0.030
     - 0.029
     - 0.97
   * - reset synchronizers
     - 6
     - 1.36
     - 0.015
     - 0.018
     - 1.20
   * - ring stages
     - 240
     - 0.00
     - 0.000
     - 0.000
     - -
   * - clock tree, u_datapath_gate branch
     - (46 cells)
     - 3.26
     - 0.547
     - 0.778
     - 1.42
   * - clock tree, u_calibrator.u_shared_lane_gate branch
     - (15 cells)
     - 2.00
     - 0.153
     - 0.195
     - 1.27
   * - clock tree, u_histogram.u_bin_gate branch
     - (27 cells)
     - 1.00
     - 0.159
     - 0.183
     - 1.15
   * - clock tree, u_buffer.u_write_gate branch
     - (29 cells)
     - 1.00
     - 0.169
     - 0.158
     - 0.93
   * - clock tree, u_link_input.u_link_gate branch
     - (28 cells)
     - 1.26
     - 0.098
     - 0.131
     - 1.34
   * - clock tree, u_calibrator.u_code_gate branch
     - (20 cells)
     - 1.00
     - 0.107
     - 0.127
     - 1.19
   * - clock tree, u_buffer.u_read_gate branch
     - (27 cells)
     - 1.00
     - 0.158
     - 0.124
     - 0.78
   * - clock tree, u_calibrator.u_single_lane_gate branch
     - (34 cells)
     - 1.00
     - 0.102
     - 0.120
     - 1.18
   * - clock tree, u_selector.u_pack_gate branch
     - (31 cells)
     - 1.00
     - 0.101
     - 0.119
     - 1.18
   * - clock tree, core_clk branch
     - (12 cells)
     - 3.26
     - 0.054
     - 0.092
     - 1.70
   * - clock tree, u_router.u_slot_gate branch
     - (22 cells)
     - 1.00
     - 0.122
     - 0.089
     - 0.73
   * - clock tree, u_calibrator.u_second_code_gate branch
     - (6 cells)
     - 1.00
     - 0.038
     - 0.046
     - 1.21
   * - clock tree, u_selector.u_select_gate branch
     - (6 cells)
     - 1.00
     - 0.030
     - 0.038
     - 1.27
   * - clock tree, ring_clk branch
     - (12 cells)
     - 0.41
     - 0.024
     - 0.028
     - 1.17
   * - clock tree, u_ring.u_held_gate branch
     - (40 cells)
     - 0.00
     - 0.002
     - 0.002
     - 1.00
   * - clock tree, u_ring.u_shift_gate branch
     - (44 cells)
     - 0.00
     - 0.000
     - 0.000
     - -
   * - combinational cells
     -
     -
     - 2.794
     - 3.286
     - 1.18
   * - spare cells
     -
     -
     - 0.000
     - 0.000
     - -
   * - SRAMs
     -
     -
     - 6.918
     - 8.077
     - 1.17
   * - total
     - 1863
     -
     - 16.371
     - 19.201
     - 1.17

Every register group draws 1.15 to 1.24 times its 1.3 power, and the SRAMs
and the combinational cells 1.17 and 1.18 times, against the clock ratio of
160/137 = 1.168: the workload takes the same number of core cycles per
crossing at both periods, so each group loads as often per cycle and its
energy per crossing is unchanged. The clock tree as a whole draws 2.23 mW
against 1.86 (1.20 times); its branches were built anew for 6.25 ns, so
single branches moved between 0.73 and 1.70 times as the tree builder
placed its buffers differently. The partition's total of 19.20 mW is 1.17
times 1.3's 16.37 mW and 2.80 mW under its goal of 22.0 mW.

Top
---

The top's table holds its own cells; the partitions' row is their own
power, counted in 1.4 from the partition's run and left out of the 1.3 run
(see above), so the row below the total compares the top's own cells.

.. list-table:: top, power by register group
   :header-rows: 1

   * - Group
     - Flops (1.4)
     - Clock edges per crossing (1.4)
     - Power 1.3 (mW)
     - Power 1.4 (mW)
     - 1.4 / 1.3
   * - pair lists
     - 376
     - 1.00
     - 1.099
     - 1.298
     - 1.18
   * - pair histograms
     - 378
     - 1.00
     - 0.835
     - 0.996
     - 1.19
   * - lanes
     - 225
     - 1.01
     - 0.697
     - 0.813
     - 1.17
   * - even holds
     - 320
     - 1.00
     - 0.672
     - 0.786
     - 1.17
   * - frame
     - 231
     - 1.07
     - 0.668
     - 0.772
     - 1.16
   * - window
     - 124
     - 1.00
     - 0.396
     - 0.479
     - 1.21
   * - suffix
     - 124
     - 1.00
     - 0.284
     - 0.328
     - 1.15
   * - crossing control
     - 45
     - 3.26
     - 0.271
     - 0.314
     - 1.16
   * - delay line
     - 36
     - 3.26
     - 0.255
     - 0.309
     - 1.21
   * - pair cutoff
     - 34
     - 3.26
     - 0.221
     - 0.257
     - 1.16
   * - header numbers
     - 104
     - 1.00
     - 0.178
     - 0.210
     - 1.18
   * - header cutoffs
     - 72
     - 1.25
     - 0.161
     - 0.188
     - 1.17
   * - header votes
     - 40
     - 1.00
     - 0.067
     - 0.077
     - 1.15
   * - cutoff result
     - 16
     - 1.00
     - 0.045
     - 0.051
     - 1.13
   * - lane count
     - 7
     - 3.26
     - 0.044
     - 0.051
     - 1.16
   * - reset synchronizers
     - 6
     - 1.36
     - 0.016
     - 0.018
     - 1.12
   * - ring
     - 8
     - 0.00
     - 0.000
     - 0.000
     - -
   * - clock tree, u_datapath_gate branch
     - (53 cells)
     - 3.26
     - 0.880
     - 1.013
     - 1.15
   * - clock tree, core_clk branch
     - (30 cells)
     - 3.26
     - 0.561
     - 0.636
     - 1.13
   * - clock tree, u_pair_west.u_hist_gate branch
     - (51 cells)
     - 1.00
     - 0.176
     - 0.338
     - 1.92
   * - clock tree, u_pair_east.u_hold_gate branch
     - (45 cells)
     - 1.00
     - 0.152
     - 0.272
     - 1.79
   * - clock tree, u_pair_west.u_hold_gate branch
     - (50 cells)
     - 1.00
     - 0.179
     - 0.243
     - 1.36
   * - clock tree, u_pair_east.u_list_gate branch
     - (40 cells)
     - 1.00
     - 0.133
     - 0.234
     - 1.76
   * - clock tree, u_pair_west.u_list_gate branch
     - (32 cells)
     - 1.00
     - 0.159
     - 0.233
     - 1.47
   * - clock tree, u_frame.u_frame_gate branch
     - (45 cells)
     - 1.00
     - 0.157
     - 0.221
     - 1.41
   * - clock tree, u_frame.u_lane_gate branch
     - (40 cells)
     - 1.00
     - 0.188
     - 0.208
     - 1.11
   * - clock tree, u_pair_east.u_hist_gate branch
     - (45 cells)
     - 1.00
     - 0.115
     - 0.206
     - 1.79
   * - clock tree, u_cutoff.u_window_gate branch
     - (22 cells)
     - 1.00
     - 0.084
     - 0.131
     - 1.56
   * - clock tree, u_frame.u_number_gate branch
     - (18 cells)
     - 1.00
     - 0.061
     - 0.115
     - 1.89
   * - clock tree, u_cutoff.u_suffix_gate branch
     - (26 cells)
     - 1.00
     - 0.087
     - 0.101
     - 1.16
   * - clock tree, u_frame.u_cutoff_gate branch
     - (12 cells)
     - 1.00
     - 0.043
     - 0.075
     - 1.74
   * - clock tree, ring_clk branch
     - (21 cells)
     - 0.41
     - 0.056
     - 0.061
     - 1.09
   * - clock tree, u_cutoff.u_result_gate branch
     - (6 cells)
     - 1.00
     - 0.056
     - 0.060
     - 1.07
   * - clock tree, u_frame.u_vote_gate branch
     - (7 cells)
     - 1.00
     - 0.028
     - 0.046
     - 1.64
   * - clock tree, u_ring.u_held_gate branch
     - (1 cells)
     - 0.00
     - 0.002
     - 0.002
     - 1.00
   * - clock tree, u_ring.u_shift_gate branch
     - (2 cells)
     - 0.00
     - 0.000
     - 0.000
     - -
   * - combinational cells
     -
     -
     - 3.139
     - 4.006
     - 1.28
   * - spare cells
     -
     -
     - 0.001
     - 0.000
     - 0.00
   * - partitions (their own power)
     -
     -
     - 0.000
     - 76.804
     - -
   * - total
     - 2146
     -
     - 12.166
     - 91.955
     - 7.56
   * - total of the top's own cells
     -
     -
     - 12.166
     - 15.151
     - 1.25

The top's register groups draw 1.12 to 1.21 times their 1.3 power (6.95
against 5.91 mW in all, 1.18 times). Its clock tree draws 4.20 mW against
3.12 (1.35 times), about 0.55 mW above the clock ratio: the six pair merge
branches hold 263 cells against 185 in 1.3 and draw 1.4 to 1.9 times as
much, and the combinational cells, with the repair buffers of the shorter
period, 1.28 times. The top's own cells draw 15.15 mW against 12.17 (1.25
times). The block's 91.96 mW is 1.18 times 1.3's 77.65 mW and 17.7 mW under
its goal of 109.7 mW.

What was not checked
--------------------

The loads come from the RTL and the power from the routed netlists with
the sign-off command's activity, which leaves glitch power out. No power
was read at 160 MHz with strobes every 25 ns, which would carry the
crossings of a real machine; the sign-off command reads the locked
workload only. The 1.3 tables come from a rebuild of d0a922c's layouts on
21 December 2026, not from 1.3's own release build; the rebuild's partition
power equals that build's to the last digit.
