Register groups and their power in release 1.0
==============================================

Release 1.0 clocks almost every pipeline register of the datapath in every
core cycle, although most of them load new data only once per crossing. Before
any clock gating is added, we measured how often each register group loads and
how much of the full-load power it takes, at both levels.

What was run
------------

The power comes from the sign-off run of commit b7bdefc (release 1.0, the same
RTL and flow as the release run of ec5699f, with the same figures): the
per-instance power report of each level at the typical corner over the
workload's full-load stretch (51,479 to 73,644 ns), with zero-delay activity.
The partition's activity there is that of ``u_partition_0``.

The loads come from an RTL simulation of the same workload, commit 7526dd7,
whose RTL and bench are those of b7bdefc. ``make register-groups
GROUPS_RUN=<build of b7bdefc>`` runs the bench's workload test once for the
busy window, then ``tests/register_loads_tb.sv`` over the same seed and
window. At every rising edge of ``core_clk`` in the window it counts, for each
group of ``scripts/register_groups.txt`` and for each partition instance and
the top, the cycles in which the group's load condition is true and the
cycles in which its value changes. A counter bound into every
``tcs_clock_gate`` counts the edges that the gate lets through. The run
printed::

    REGISTER_LOADS window start_ns=51479.000 end_ns=73644.000 core_edges=3037 ring_edges=443 crossings=933

so a crossing took 3.26 core cycles on average over the window (400
crossings of three cycles, then the real 25 ns pattern).

``scripts/register_groups.py`` then joins the counts with the power report.
Every flop of the report must fall into exactly one group and every register
of the table must have flops, or the script fails. The clock edges of a flop
are those of the clock gate or port that its clock pin traces back to in the
final netlist, through the clock tree buffers. The flop, clock and
combinational totals must equal the sign-off report's own split within 0.1%,
and the rows add up to the level's ``power_mw``.

Group rows give the flops' own power (internal power including the clock pin,
the switching of their outputs, and leakage). Shares are of the level's
standard-cell power: 15.04 mW in the partition, 22.96 mW in the top's own
cells. The tables below were written by ``scripts/register_groups.py``.

Partition
---------

The table is for ``u_partition_0``. The other three partitions give the same
loads, and their new-data counts differ by at most 5 cycles in 933 crossings
(vote, selection and packing).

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
   * - packing
     - 173
     - ``phase_2``
     - 1.00
     - 0.99
     - 3.26
     - 1.036
     - 6.9
   * - histogram
     - 160
     - ``phase_5``
     - 1.00
     - 1.00
     - 3.26
     - 0.958
     - 6.4
   * - write word
     - 146
     - ``phase_5``
     - 1.00
     - 1.00
     - 3.26
     - 0.928
     - 6.2
   * - single lanes
     - 152
     - ``phase_2``
     - 1.00
     - 1.00
     - 3.26
     - 0.928
     - 6.2
   * - link
     - 128
     - every cycle
     - 3.26
     - 1.00
     - 3.26
     - 0.803
     - 5.3
   * - slots
     - 112
     - ``phase_1``
     - 1.00
     - 1.00
     - 3.26
     - 0.681
     - 4.5
   * - first codes
     - 96
     - ``phase_3``
     - 1.00
     - 1.00
     - 3.26
     - 0.628
     - 4.2
   * - shared lanes
     - 76
     - ``phase_2``, ``phase_3``
     - 2.00
     - 2.00
     - 3.26
     - 0.591
     - 3.9
   * - read word
     - 147
     - ``u_buffer.read_capture``
     - 1.00
     - 0.99
     - 1.00
     - 0.567
     - 3.8
   * - cutoff table
     - 90
     - ``cutoff_valid``, ``!datapath_enable``, ``phase_3``
     - 2.00
     - 2.00
     - 3.26
     - 0.467
     - 3.1
   * - second codes
     - 32
     - ``phase_4``
     - 1.00
     - 1.00
     - 3.26
     - 0.212
     - 1.4
   * - buffer control
     - 26
     - every cycle (some), ``phase_1``, ``phase_2``, ``!datapath_enable``, ``phase_5``
     - 3.26
     - 3.00
     - 3.26
     - 0.171
     - 1.1
   * - selection
     - 17
     - ``phase_1``
     - 1.00
     - 0.99
     - 3.26
     - 0.106
     - 0.7
   * - vote
     - 15
     - ``phase_1``, ``phase_3``, ``phase_5``
     - 2.77
     - 2.63
     - 3.26
     - 0.096
     - 0.6
   * - control
     - 7
     - every cycle
     - 3.26
     - 3.24
     - 3.26
     - 0.057
     - 0.4
   * - held configuration
     - 240
     - ``held_load``
     - 0.00
     - 0.00
     - 0.00
     - 0.021
     - 0.1
   * - reset synchronizers
     - 6
     - every cycle
     - 3.26
     - 0.00
     - 1.40
     - 0.016
     - 0.1
   * - ring stages
     - 240
     - ``ring_shift``
     - 0.00
     - 0.00
     - 0.00
     - 0.000
     - 0.0
   * - clock tree, u_datapath_gate branch
     - (209 cells)
     - 
     - 
     - 
     - 3.26
     - 2.372
     - 15.8
   * - clock tree, u_buffer.u_read_gate branch
     - (26 cells)
     - 
     - 
     - 
     - 1.00
     - 0.162
     - 1.1
   * - clock tree, core_clk branch
     - (6 cells)
     - 
     - 
     - 
     - 3.26
     - 0.069
     - 0.5
   * - clock tree, ring_clk branch
     - (10 cells)
     - 
     - 
     - 
     - 0.47
     - 0.029
     - 0.2
   * - clock tree, u_ring.u_held_gate branch
     - (38 cells)
     - 
     - 
     - 
     - 0.00
     - 0.002
     - 0.0
   * - clock tree, u_ring.u_shift_gate branch
     - (54 cells)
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
     - 4.143
     - 27.5
   * - SRAMs
     - 
     - 
     - 
     - 
     - 
     - 6.917
     - 
   * - total
     - 1863
     - 
     - 
     - 
     - 
     - 21.959
     - 100.0

Top
---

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
     - 3.26
     - 2.419
     - 10.5
   * - pair histograms
     - 378
     - every cycle
     - 3.26
     - 1.00
     - 3.26
     - 2.313
     - 10.1
   * - even holds
     - 320
     - ``hold_load``
     - 1.00
     - 1.00
     - 3.26
     - 1.887
     - 8.2
   * - lanes
     - 225
     - every cycle (some), ``strobe_accepted``
     - 3.26
     - 1.99
     - 3.26
     - 1.473
     - 6.4
   * - frame
     - 231
     - ``crossing_start``, ``!held_enable``
     - 1.00
     - 1.00
     - 3.26
     - 1.391
     - 6.1
   * - window
     - 124
     - every cycle
     - 3.26
     - 1.00
     - 3.26
     - 0.801
     - 3.5
   * - suffix
     - 124
     - every cycle
     - 3.26
     - 1.00
     - 3.26
     - 0.760
     - 3.3
   * - header numbers
     - 104
     - ``number_write``
     - 1.00
     - 1.00
     - 3.26
     - 0.532
     - 2.3
   * - header cutoffs
     - 72
     - every cycle (some), ``cutoff_valid``
     - 3.26
     - 0.88
     - 3.26
     - 0.388
     - 1.7
   * - crossing control
     - 45
     - every cycle (some), ``strobe_accepted``
     - 3.26
     - 3.24
     - 3.26
     - 0.272
     - 1.2
   * - delay line
     - 36
     - every cycle
     - 3.26
     - 3.25
     - 3.26
     - 0.263
     - 1.1
   * - pair cutoff
     - 34
     - every cycle
     - 3.26
     - 2.86
     - 3.26
     - 0.258
     - 1.1
   * - header votes
     - 40
     - ``vote_write``
     - 1.00
     - 0.95
     - 3.26
     - 0.194
     - 0.8
   * - cutoff result
     - 16
     - every cycle
     - 3.26
     - 1.54
     - 3.26
     - 0.098
     - 0.4
   * - lane count
     - 7
     - ``lane_count_load``
     - 0.00
     - 0.00
     - 3.26
     - 0.042
     - 0.2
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
     - (311 cells)
     - 
     - 
     - 
     - 3.26
     - 3.934
     - 17.1
   * - clock tree, core_clk branch
     - (39 cells)
     - 
     - 
     - 
     - 3.26
     - 0.689
     - 3.0
   * - clock tree, ring_clk branch
     - (21 cells)
     - 
     - 
     - 
     - 0.47
     - 0.058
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
     - 5.174
     - 22.5
   * - partitions (their own power)
     - 
     - 
     - 
     - 
     - 
     - 87.834
     - 
   * - total
     - 2146
     - 
     - 
     - 
     - 
     - 110.797
     - 100.0

Where the power goes
--------------------

In the partition, flops take 55% of the standard-cell power and the clock
tree 17.5%, almost all of it (2.37 mW) in the branch behind the datapath gate,
which runs in every core cycle at full load. The eight groups that load once
per crossing (packing, histogram, write word, single lanes, slots, both code
groups, selection) hold 888 flops and take 5.48 mW, 36% of the standard
cells, while their clock pins see 3.26 edges per crossing. The shared lanes and
the cutoff table load twice per crossing. The link register loads in every
cycle but takes new data once per crossing in this workload, because the bench
holds the link words for the whole crossing. In real traffic the words
between strobes need not hold, so the link register's activity can be higher
there.

The read word is the one datapath group that is already gated. With 147 flops
that load once per crossing it takes 0.567 mW (3.9 uW per flop), against
0.928 mW (6.4 uW per flop) for the 146 flops of the write word, which carry
the same codes but are clocked in every cycle. That difference, about 40% of a
flop's power, is the best measured guide we have to what gating a
once-per-crossing group saves in its flops. The clock tree buffers behind a
new gate will save as well, but by how much depends on the tree that the
layout builds.

At the top, the clock tree behind the datapath gate is the largest single row
(3.93 mW, 17%). The pair lists, even holds, frame, lanes and header numbers
and votes load once per crossing and take 7.9 mW (34%). The pair histograms,
window and suffix load in every cycle but see new data once per crossing
(3.87 mW). They form the histogram-to-cutoff path, whose stages follow each
other by one edge, so gating them needs a load pulse for each stage rather
than one per crossing.

The 20% goal of release 1.1 is a cut of 3.01 mW in the partition and
4.59 mW in the top's own cells.

What was not checked
--------------------

The loads are from the RTL and the power from the netlist of the layout, so
a register that synthesis merged or left out would show as a flop that
matches no group (none did). The top's pair histograms have 186 flops on the
east side against 192 bits in the RTL, because the cutoff never reads bin 0 of
the east pair and synthesis removed those six flops. Gated clocks inferred by synthesis, outside
``tcs_clock_gate``, would have no edge count in the simulation, and the script
fails on them rather than guessing.

Failing inputs
--------------

``make register-groups-selftest`` runs the table on two bad group tables and
must see it fail on both::

    register-groups: FAIL, register u_router.slot_words of group slots (line 141) matches no flop
    register-groups: FAIL, 112 flops of u_router.slots match no group, first u_router.slots[0]$_DFFE_PP0P_
