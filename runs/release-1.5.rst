Release 1.5
===========

Release 1.5 is commit 458761c: the compact derivative of the 160 MHz grade,
with release 1.4's function, ports, clocks, SRAM release, spare plan and
locked bench in an outline at least 10% smaller at each level. Its
partitions start at 61.6% utilization instead of 52%, the one requirement
that the derivative changes. The commits after it add the sign-off figures
that its release run recorded, the register group comparison's clock buffer
names, records and documents; none changes what the release layouts or
their sign-off runs read. Its release run followed the README as a new user
would: a clean clone of the repository, a new home folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release and both levels from RTL to GDS, checked
the top's feed points, both levels' outlines, pins and straps against the
compact pin plan and the floorplan and scan targets of both levels, ran the
sign-off command on the partition and then on the top, ran every own check
beside the top's sign-off and after it, and built and checked the hand-off
set. It started at 11:31 UTC on 21 December 2026 and ended with exit status
0 at 12:42, after 71 minutes on up to 15 threads, beside the working runs of
this release and the rebuild of release 1.4 below.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top_compact: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout and printed ``LOCK PASS`` (8 locked
files, none missing or changed; no pending row). Working sign-off runs of
both levels on the same layouts, in that checkout, passed the lock check as
well and differed from the release run only where no record existed yet
(the record check, and the top's level check, which reads the partition's
verdict). With ``--record`` the record check writes rather than compares;
the run wrote the 23 figures of each compact configuration for the first
time, equal to those of the working runs.

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``tcs_partition_compact``
     - ``tcs_top_compact``
   * - Die (goal)
     - 704.64 x 945.00 um, 665,885 um2 (685,000)
     - 2939.04 x 1175.58 um, 3,455,077 um2 (3,500,000)
   * - Setup, slow corner, functional (ns)
     - +0.440
     - +0.543
   * - Hold, worst of every corner and mode (ns)
     - +0.053
     - +0.070
   * - Full-load power, typical corner (mW)
     - 19.36 (goal 22.0)
     - 92.24 (goal 109.7), of which 77.44 the four partitions
   * - Static IR drop, VDD and VSS
     - 0.073% and 0.177% (limit 2%)
     - 0.187% and 0.199% (limit 1%)
   * - Cells synthesized, placed
     - 13,857, 18,364
     - 13,030, 21,168 (65,907 logic cells with the partitions)
   * - ``core_clk`` at the registers, slow corner (ns)
     - mean arrival 1.469, skew 0.368
     - mean arrival 2.700, skew 0.270
   * - Mutants caught, all and control, with the clock gate check
     - 29 of 30, 17 of 20
     - 29 of 30 (2 more proved equivalent), 16 of 20
   * - Lines and branches covered
     - 100% and 98.9%
     - 99.6% and 98.9%
   * - Throughput, latency
     - 64 cells per 3 cycles; 920 of 920 frames at 9 crossings
     - the same
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (partitions as black boxes, passed in their own run)

The partition's worst setup path at sign-off is no longer the SRAM read but
``datapath_enable`` into the datapath clock gate, a port path under its
3.5 ns input budget; the gate's clock comes early, as a gate's does. Its
worst hold is a write into bank 2 (``u_buffer.write_slots[129]`` to
``A_DIN[1]``), since the macros' clocks now come early. The top's worst
setup path runs from crossing control to partition 3's ``crossing_index``
pin. The worst slews that the ``electrical`` check reports are data pins
(``u_calibrator.u_single_lane_gate.u_gate/SCE`` at 0.627 ns in the
partition, ``_20105_/A`` at 0.648 ns at the top, against 0.75 ns). The
partition's clock skew at the registers counts the SRAM clock pins, which
come about 0.6 ns early by design (``runs/timing-1.5.rst``).

Timing by corner and mode
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Worst slack (ns) of the sign-off runs
   :header-rows: 1

   * - Level, mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - ``tcs_partition_compact``, func
     - +0.440
     - +1.022
     - +1.183
     - +0.120
     - +0.082
     - +0.053
   * - ``tcs_partition_compact``, shift
     - +20.898
     - +22.390
     - +23.248
     - +0.120
     - +0.082
     - +0.053
   * - ``tcs_top_compact``, func
     - +0.543
     - +2.141
     - +2.432
     - +0.128
     - +0.108
     - +0.070
   * - ``tcs_top_compact``, shift
     - +24.353
     - +26.416
     - +27.564
     - +0.129
     - +0.108
     - +0.070

Own checks
----------

Every own check of ``make signoff`` passed on the release layouts, each with
its failing case:

::

    check-feed-points: PASS, signoff/tcs_top.feed_points.toml holds the feed points of build/tcs_top/final/final.def
    check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top hold to flow/pins/plan.toml
    check-reference: PASS, rtl/ equals 58083d3's RTL with d0a922c:eco/crossing_wrap.patch, and the partition's final netlist is equal to it
    cutoff-latency: PASS, 500 crossings taken, 2000 partition entries measured, 6 to 6 cycles, limit 9
    check-gates: PASS, 73 gates in +test=workload enable core_reset,load_idle ring_update,load_gap
    check-survivors: PASS, 8 mutants, none caught by the 12 bench runs
    check-scan-top: PASS, 20 chains of the final netlist
    idle-power: PASS, idle power is 3.01% of full load, limit 15% (final netlist, extracted parasitics on 88461 of 90013 drivers, 3860 open spare outputs apart)
    check-flat-timing: PASS, setup and hold met in both modes at both corners
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    check-channels: PASS, partitions in a row with links south, channels at most 30 um
    check-spares: PASS, spares of both levels tied, unloaded, off the chains and clocks, within reach and budget
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds

The floorplan check passed both levels: the partition at 61.6% in the band
of 58 to 64%, with 1,863 scan flops and 11,960.5 um2 of spares, every pin
clear of the macros and their halos; the channel check read 66.8% of the
core for cells and SRAMs after the ECO stage, against the budget of 68%.
Flat timing gave setup +0.349 ns and hold +0.043 ns in functional mode on
the flow's extraction. The transition check, on the sign-off command's
extraction at the slow corner, read clock edges of 0.184 ns in the partition
and 0.223 ns at the top against 0.25 ns, and data edges of 0.628 and
0.654 ns against 0.75 ns. The spare reach was 84.4, 69.5 and 97.8 um in the
partition's east field, south band and A-B channel, and 82.8 and 84.1 um in
the top's strip and south margin, against 105 um.

Release runs of the sign-off command
------------------------------------

``make signoff-release`` ran the sign-off command's release run of both
configurations on the release build, after ``make signoff``. At a release
run only the design's own bench counts for the mutant bars:

::

    SIGNOFF PASS tcs_partition_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcs_top_compact (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
        fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

The partition caught 29 of 30 mutants and 16 of 20 control mutants, and
passed. The top caught 29 of 30 but only 12 of 20 control mutants against
the bar of 14 (1.4's release run drew 13), so release 1.5 does not claim
the release bars. Its eight control survivors are the eight sites and kinds
of release 1.3's traced survivors: ``phase_1`` stuck or inverted in the
buffer's read tag, write index and read entry (``tcs_buffer.sv`` line 45)
and in the link input's bunch (``tcs_link_input.sv`` line 78),
``crossing_start`` stuck at 1 in the partition's load start and
``datapath_enable`` stuck at 0 in its gate enable (``tcs_partition.sv``
lines 83 and 82), and a reset stuck in the pair merge's list gate enable and
the buffer's write gate enable (``tcs_pair.sv`` line 127, ``tcs_buffer.sv``
line 77). ``make check-survivors``, which builds each of them as a mutant of
its own and runs it through the locked bench's 12 runs at 6.25 ns, passed in
the release run: none shows at a port. The bench is locked, so no test can
be added to it.

Metal-only change trial
-----------------------

The trial change of each level (``tests/eco/LEVEL.eco``: three spare
inverter pairs put into named nets, two on register paths and one on an
output port) names nets of the 1.5 layouts beside complete clusters: in the
partition ``_09419_`` (link input to router, cluster 00), ``_01875_`` (read
register to selector, cluster 20) and the port net ``packed_cells[107]``
(cluster 25); at the top ``_11996_`` (cutoff into the frame, cluster 01),
``_03725_`` (partition 1's histogram into the west pair merge, cluster 26)
and the port net ``lane_data[67]`` (cluster 32).

First try. It ran with ``make metal-eco-trial`` on the working build, whose
final DEF of both levels equalled the release build's byte for byte, after
the release figures were committed. The partition's run gave SIGNOFF PASS
(31 checks). The top's run passed 31 checks and failed its level check
alone, since that check read a working partition sign-off in
``build/signoff`` that had been run before the compact figures were recorded
and so had failed its record check. The machine was replaced before the top
was run again.

Second try, which stands. On a new machine the build was made again from
nothing with ``make signoff`` in the working checkout at ffa241a, whose
layout inputs are 458761c's (only the register-group script and the tools
list changed in between). Both sign-off runs passed, their record checks
included, so every recorded figure came out as in the release run::

    SIGNOFF PASS tcs_partition_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS tcs_top_compact: 31 passed; not applicable: frozen, rebuilt, faults

``make metal-eco-trial SIGNOFF_THREADS=8`` then ran on that build in 53
minutes. At each level the stage used six spare inverters, changed no cell
(0 added, removed, resized or moved, of 40,174 partition and 52,072 top
cells compared) and routed the 12 touched nets on Metal2 and Metal3 with no
other net moved aside, no router violation and no antenna net. The stage's
own timing on the flow's extraction after the change:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Worst data and clock transition (ns)
   * - partition
     - +0.348
     - +0.067
     - 0.591, 0.180
   * - top
     - +0.576
     - +0.046
     - 0.590, 0.200

The stage's failing cases stopped it on a cell that is neither a spare nor
in the logic, on an input left open and on a second driver of
``_08111_``::

    SIGNOFF PASS tcs_partition_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tcs_top_compact: 32 passed; not applicable: rebuilt, faults
    metal-eco-selftest: PASS, the stage stopped on every bad change

Both runs passed their frozen check (base layers, pins, outline, ports and
logic against the base, 5 of 5 items), the lock and the record; the top's
level check passed on the partition sign-off of the same build, and its DRC
took 35 minutes of the run. Sign-off's setup and hold after the change were the
base's: +0.440 and +0.053 ns in the partition, +0.543 and +0.070 ns at
the top (the top's within 4 ps of the base).

Two of the six nets stand farther from their cluster than the trial's aim
of 30 um: ``packed_cells[107]``, whose last buffer is 31.8 um from cluster
25, and ``lane_data[67]``, whose port buffer is 47.6 um from cluster 32,
because port buffers sit at the pins and no lane port buffer lies within
44 um of a cluster.

CI
--

``bash .ci/run`` on a clean clone of 7c6b614, started with ``env -i`` and a
new home folder, so that only ``PATH`` and ``HOME`` were set, while the
metal-only change trial's top sign-off ran beside it:

::

    === function took 750 s
    === layout-partition took 18 s
    === equivalence took 10 s
    === signoff-early took 58 s
    === floorplan-check took 5 s
    === floorplan-check-selftest took 30 s
    === scan-shift took 2 s
    === own-checks took 95 s
    12 passed, 0 failed

It took 976 seconds in all. The function step runs the lock, design, bench,
mutant and coverage checks of both compact configurations side by side; the
lock check is not applicable in a clean clone.

On the new machine, the same command on a clean clone of ffa241a, with
``env -i`` and a new home folder, beside the first layout stages of the
rebuild (``make signoff``), passed 12 of 12 steps in 1,112 seconds: the
function step took 813 s and the own checks 137 s.

Release 1.4 from its own commit
-------------------------------

Main now carries release 1.5, so release 1.4 is built only from 3b83845.
``make signoff-1.4`` checks that commit out in the worktree
``build/release-1.4``, where no lock is visible, and runs its own
``make signoff`` there; its ``make signoff-release`` has the fault that
e6e1cf5 fixed and is not run. It was run once on a clean clone of a5708ab
with an empty home folder, as ``make signoff-1.4 SIGNOFF_OPTIONS=--record``.
It took 83 minutes, on a machine that 1.5's working runs were loading, and
exited 0:

::

    check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top match release 1.2's layouts
    SIGNOFF PASS tcs_partition_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    check-reference: PASS, rtl/ equals 58083d3's RTL with d0a922c:eco/crossing_wrap.patch, and the partition's final netlist is equal to it
    check-scan-top: PASS, 20 chains of the final netlist
    check-flat-timing: PASS, setup and hold met in both modes at both corners
    SIGNOFF PASS tcs_top_160: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    handoff-check-selftest: PASS, the check failed on tests/cases/handoff_port_removed.py in both modes and on tests/cases/handoff_shift_on_functional.py

The 46 figures that the run recorded into the worktree's
``runs/signoff.csv`` for ``tcs_partition_160`` and ``tcs_top_160`` equal,
line for line, those of 1.4's release run in this repository's
``runs/signoff.csv`` (3b83845's own file had no rows for them yet, so the
run wrote them there). ``make signoff-1.3`` is unchanged.
