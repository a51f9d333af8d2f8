Power of release 1.5
====================

Release 1.5 is 1.4's netlist in a smaller outline, so its power can only
move with the layout: shorter wires on one side, and on the other a denser
partition whose clock tree and repair were built anew. Both levels meet
their goals with about the same margin as 1.4: 19.36 mW a partition against
22.0 mW, and 92.24 mW for the block against 109.7 mW, at the typical corner
over the locked workload's full-load stretch (``runs/release-1.5.rst``).

What was run
------------

``make register-groups`` splits a sign-off run's power report into the
register groups of the specification, each with its flops, its clock tree
branch behind its gate, and the loads per crossing from an RTL run of the
same workload. It was run twice from this checkout, with the tables of
``scripts/register_groups.txt``:

* release 1.5: on the release build of 458761c, with its sign-off runs of
  ``tcs_partition_compact`` and ``tcs_top_compact``;
* release 1.4: on the rebuild of 3b83845 that ``make signoff-1.4`` made
  (``runs/release-1.5.rst``), with its sign-off runs of
  ``tcs_partition_160`` and ``tcs_top_160``, whose figures equal 1.4's
  release record.

Both RTL runs take 932 crossings in 3,035 core cycles at 6.25 ns. The
sign-off power report counts the macros' new clock buffers
(``sram_clock_buffer_*``) as clock cells, and the table's first run failed
its sum check on them (2.4709 mW of clock power in the report, 2.4117 mW in
the instances it knew), so the script now takes them as clock buffers.
``make register-groups-compare`` then set each level's two tables side by
side; the tables below are its output.

Partition
---------

The partition's figures are those of ``u_partition_0``, in mW at the
typical corner over the full-load stretch.

.. list-table:: partition, power by register group
   :header-rows: 1

   * - Group
     - Flops (1.5)
     - Clock edges per crossing (1.5)
     - Power 1.4 (mW)
     - Power 1.5 (mW)
     - 1.5 / 1.4
   * - read word
     - 147
     - 1.00
     - 0.573
     - 0.564
     - 0.98
   * - cutoff table
     - 90
     - 3.26
     - 0.546
     - 0.552
     - 1.01
   * - shared lanes
     - 76
     - 2.00
     - 0.547
     - 0.549
     - 1.00
   * - single lanes
     - 152
     - 1.00
     - 0.548
     - 0.548
     - 1.00
   * - write word
     - 146
     - 1.00
     - 0.530
     - 0.541
     - 1.02
   * - link
     - 128
     - 1.26
     - 0.535
     - 0.528
     - 0.99
   * - packing
     - 173
     - 1.00
     - 0.481
     - 0.485
     - 1.01
   * - slots
     - 112
     - 1.00
     - 0.410
     - 0.411
     - 1.00
   * - first codes
     - 96
     - 1.00
     - 0.388
     - 0.411
     - 1.06
   * - histogram
     - 160
     - 1.00
     - 0.409
     - 0.405
     - 0.99
   * - buffer control
     - 26
     - 3.26
     - 0.200
     - 0.204
     - 1.02
   * - second codes
     - 32
     - 1.00
     - 0.155
     - 0.149
     - 0.96
   * - vote
     - 15
     - 3.26
     - 0.110
     - 0.112
     - 1.02
   * - control
     - 7
     - 3.26
     - 0.070
     - 0.068
     - 0.97
   * - selection
     - 17
     - 1.00
     - 0.058
     - 0.055
     - 0.95
   * - held configuration
     - 240
     - 0.00
     - 0.029
     - 0.030
     - 1.03
   * - reset synchronizers
     - 6
     - 1.36
     - 0.018
     - 0.018
     - 1.00
   * - ring stages
     - 240
     - 0.00
     - 0.000
     - 0.000
     - -
   * - clock tree, u_datapath_gate branch
     - (38 cells)
     - 3.26
     - 0.778
     - 0.772
     - 0.99
   * - clock tree, u_buffer.u_write_gate branch
     - (30 cells)
     - 1.00
     - 0.158
     - 0.222
     - 1.41
   * - clock tree, u_calibrator.u_shared_lane_gate branch
     - (18 cells)
     - 2.00
     - 0.195
     - 0.195
     - 1.00
   * - clock tree, u_link_input.u_link_gate branch
     - (21 cells)
     - 1.26
     - 0.131
     - 0.193
     - 1.47
   * - clock tree, u_selector.u_pack_gate branch
     - (30 cells)
     - 1.00
     - 0.119
     - 0.189
     - 1.59
   * - clock tree, u_buffer.u_read_gate branch
     - (24 cells)
     - 1.00
     - 0.124
     - 0.172
     - 1.39
   * - clock tree, u_calibrator.u_single_lane_gate branch
     - (26 cells)
     - 1.00
     - 0.120
     - 0.168
     - 1.40
   * - clock tree, u_router.u_slot_gate branch
     - (21 cells)
     - 1.00
     - 0.089
     - 0.137
     - 1.54
   * - clock tree, u_calibrator.u_code_gate branch
     - (17 cells)
     - 1.00
     - 0.127
     - 0.133
     - 1.05
   * - clock tree, u_histogram.u_bin_gate branch
     - (34 cells)
     - 1.00
     - 0.183
     - 0.130
     - 0.71
   * - clock tree, core_clk branch
     - (5 cells)
     - 3.26
     - 0.092
     - 0.068
     - 0.74
   * - clock tree, u_calibrator.u_second_code_gate branch
     - (6 cells)
     - 1.00
     - 0.046
     - 0.045
     - 0.98
   * - clock tree, u_selector.u_select_gate branch
     - (9 cells)
     - 1.00
     - 0.038
     - 0.027
     - 0.71
   * - clock tree, ring_clk branch
     - (6 cells)
     - 0.41
     - 0.028
     - 0.018
     - 0.64
   * - clock tree, u_ring.u_held_gate branch
     - (37 cells)
     - 0.00
     - 0.002
     - 0.002
     - 1.00
   * - clock tree, u_ring.u_shift_gate branch
     - (37 cells)
     - 0.00
     - 0.000
     - 0.000
     - -
   * - combinational cells
     -
     -
     - 3.286
     - 3.181
     - 0.97
   * - spare cells
     -
     -
     - 0.000
     - 0.000
     - -
   * - SRAMs
     -
     -
     - 8.077
     - 8.077
     - 1.00
   * - total
     - 1863
     -
     - 19.201
     - 19.359
     - 1.01

The register groups draw what they drew in 1.4, within 0.95 to 1.06 times
(5.63 against 5.61 mW in all), and the SRAMs the same 8.08 mW, since the
netlist and the workload are the same. The combinational cells draw 0.97
times 1.4's power on the shorter wires. The clock tree draws 2.47 mW
against 2.23 (1.11 times): six of the gated branches draw 1.4 to 1.6 times
as much, as the tree builder spread their buffers over the denser rows, and
four draw less. The datapath gate's branch, which now holds the three
macros' own buffers, draws 0.99 times 1.4's. The partition's total rose
from 19.20 to 19.36 mW.

Top
---

.. list-table:: top, power by register group
   :header-rows: 1

   * - Group
     - Flops (1.5)
     - Clock edges per crossing (1.5)
     - Power 1.4 (mW)
     - Power 1.5 (mW)
     - 1.5 / 1.4
   * - pair lists
     - 376
     - 1.00
     - 1.298
     - 1.282
     - 0.99
   * - pair histograms
     - 378
     - 1.00
     - 0.996
     - 1.007
     - 1.01
   * - lanes
     - 225
     - 1.01
     - 0.813
     - 0.803
     - 0.99
   * - even holds
     - 320
     - 1.00
     - 0.786
     - 0.785
     - 1.00
   * - frame
     - 231
     - 1.07
     - 0.772
     - 0.783
     - 1.01
   * - window
     - 124
     - 1.00
     - 0.479
     - 0.483
     - 1.01
   * - suffix
     - 124
     - 1.00
     - 0.328
     - 0.327
     - 1.00
   * - crossing control
     - 45
     - 3.26
     - 0.314
     - 0.315
     - 1.00
   * - delay line
     - 36
     - 3.26
     - 0.309
     - 0.310
     - 1.00
   * - pair cutoff
     - 34
     - 3.26
     - 0.257
     - 0.265
     - 1.03
   * - header numbers
     - 104
     - 1.00
     - 0.210
     - 0.209
     - 1.00
   * - header cutoffs
     - 72
     - 1.25
     - 0.188
     - 0.193
     - 1.03
   * - header votes
     - 40
     - 1.00
     - 0.077
     - 0.077
     - 1.00
   * - lane count
     - 7
     - 3.26
     - 0.051
     - 0.051
     - 1.00
   * - cutoff result
     - 16
     - 1.00
     - 0.051
     - 0.049
     - 0.96
   * - reset synchronizers
     - 6
     - 1.36
     - 0.018
     - 0.018
     - 1.00
   * - ring
     - 8
     - 0.00
     - 0.000
     - 0.002
     - -
   * - clock tree, u_datapath_gate branch
     - (40 cells)
     - 3.26
     - 1.013
     - 1.067
     - 1.05
   * - clock tree, core_clk branch
     - (31 cells)
     - 3.26
     - 0.636
     - 0.629
     - 0.99
   * - clock tree, u_pair_west.u_hist_gate branch
     - (39 cells)
     - 1.00
     - 0.338
     - 0.310
     - 0.92
   * - clock tree, u_frame.u_frame_gate branch
     - (39 cells)
     - 1.00
     - 0.221
     - 0.287
     - 1.30
   * - clock tree, u_frame.u_lane_gate branch
     - (37 cells)
     - 1.00
     - 0.208
     - 0.271
     - 1.30
   * - clock tree, u_pair_east.u_hist_gate branch
     - (41 cells)
     - 1.00
     - 0.206
     - 0.192
     - 0.93
   * - clock tree, u_pair_east.u_hold_gate branch
     - (37 cells)
     - 1.00
     - 0.272
     - 0.184
     - 0.68
   * - clock tree, u_pair_east.u_list_gate branch
     - (44 cells)
     - 1.00
     - 0.234
     - 0.175
     - 0.75
   * - clock tree, u_pair_west.u_hold_gate branch
     - (26 cells)
     - 1.00
     - 0.243
     - 0.169
     - 0.70
   * - clock tree, u_pair_west.u_list_gate branch
     - (32 cells)
     - 1.00
     - 0.233
     - 0.135
     - 0.58
   * - clock tree, u_cutoff.u_window_gate branch
     - (23 cells)
     - 1.00
     - 0.131
     - 0.133
     - 1.02
   * - clock tree, u_frame.u_number_gate branch
     - (17 cells)
     - 1.00
     - 0.115
     - 0.118
     - 1.03
   * - clock tree, u_cutoff.u_suffix_gate branch
     - (22 cells)
     - 1.00
     - 0.101
     - 0.107
     - 1.06
   * - clock tree, u_frame.u_cutoff_gate branch
     - (12 cells)
     - 1.00
     - 0.075
     - 0.077
     - 1.03
   * - clock tree, u_cutoff.u_result_gate branch
     - (12 cells)
     - 1.00
     - 0.060
     - 0.073
     - 1.22
   * - clock tree, ring_clk branch
     - (16 cells)
     - 0.41
     - 0.061
     - 0.057
     - 0.93
   * - clock tree, u_frame.u_vote_gate branch
     - (7 cells)
     - 1.00
     - 0.046
     - 0.039
     - 0.85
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
     - 4.006
     - 3.813
     - 0.95
   * - spare cells
     -
     -
     - 0.000
     - 0.000
     - -
   * - partitions (their own power)
     -
     -
     - 76.804
     - 77.437
     - 1.01
   * - total
     - 2146
     -
     - 91.955
     - 92.235
     - 1.00
   * - total of the top's own cells
     -
     -
     - 15.151
     - 14.798
     - 0.98

The top's register groups draw the same as in 1.4 (6.96 against 6.95 mW),
and its clock tree 4.03 against 4.20 mW: the pair merges' hold and list
branches draw 0.58 to 0.75 times 1.4's power and their histogram branches
0.92 to 0.93 times, while the frame's frame and lane branches draw 1.30
times and the datapath branch 1.05 times. The combinational cells draw 0.95 times. The top's
own cells draw 14.80 mW against 15.15, and the block's total, 92.24 mW, is
0.28 mW above 1.4's because of the four partitions.

At the real crossing rate
-------------------------

The locked workload sets its traffic per core cycle, so at 6.25 ns it takes
932 crossings in 3,035 core cycles over its full-load stretch, 49.1 per
microsecond against the 40 that one crossing every 25 ns allows. The bench
has no setting for the crossing length (its plusargs are only ``+test``,
``+seed`` and ``+period_ns``), and its workload never runs two four-cycle
crossings in a row. The one long stretch of four-cycle crossings is in its
``mixed`` run: 60 in a row, at seven lanes, with blended cells and header
faults. ``make power-crossing-rate`` runs ``mixed`` and the workload on the
final netlists of both levels, finds that stretch, leaves out its first
three crossings, whose stages still carry the three-cycle crossings before
them, dumps it and the workload's busy window, and reads both with
OpenROAD at the typical corner on the layouts' extraction. It was run on
the release layouts of 1.5 and on 1.4's rebuild:

.. list-table:: Whole block, typical corner
   :header-rows: 1

   * - Window
     - Crossings per us
     - Non-zero cells per crossing
     - 1.4 (mW)
     - 1.5 (mW)
   * - ``mixed``, 57 four-cycle crossings (51,601.6 to 53,026.6 ns)
     - 40.00
     - 37.6
     - 72.52
     - 72.92
   * - workload's busy window (51,179 to 70,147 ns)
     - 49.13
     - 57.2
     - 92.80
     - 93.05

The busy window read this way is within 0.9% of the sign-off command's
figure (92.24 mW). The stretch draws 0.78 times the busy window's power at
0.81 times its crossing rate, but it also carries only two thirds of the
workload's cells, so it is neither an upper nor a lower bound for full load
at the real rate: the figure at 40 crossings per microsecond with the
workload's load has not been read, because the locked bench cannot make
that traffic.

What was not checked
--------------------

The loads come from the RTL and the power from the routed netlists with
simulated activity, which leaves glitch power out. The 1.4 figures come
from a rebuild of 3b83845 on 21 December 2026, whose sign-off figures equal
1.4's release record line for line.
