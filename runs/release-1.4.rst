Release 1.4
===========

Release 1.4 is commit 3b83845: the 160 MHz speed grade, with release 1.3's
function, in the outline, pin places and TopMetal2 straps of the 1.2 top.
The commits after it rename the metal-only change trial's configurations
(79f104a), mend the verdict lines of ``make signoff-release`` (e6e1cf5),
add the comparison of register group tables and the survivor check, and
add records and documents;
none changes what the release layouts or their sign-off runs read. Its
release run followed the README as a new user would: a clean clone of the
repository, a new home folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release and both levels from RTL to GDS, checked
the top's feed points, both levels' outlines, pins and straps against
release 1.2 and the floorplan and scan targets of both levels, ran the
sign-off command on the partition and then on the top, ran every own check
beside the top's sign-off and after it, and built and checked the hand-off
set. It started at 07:31 UTC on 21 December 2026 and ended with exit status
0 at 08:33, after 62 minutes on up to 15 threads, beside a working
partition sign-off and the metal-only change trial.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top_160: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout and printed ``LOCK PASS`` (6 locked
files, none missing or changed; no pending row). A partition sign-off in the
working checkout, on the same layouts, ran the lock and record checks as
well and gave ``SIGNOFF PASS tcs_partition_160: 30 passed``. With
``--record`` the record check writes rather than compares; the run wrote
the 23 figures of ``tcs_top_160`` for the first time and the partition's
again, equal to those recorded from a working build of 89b1a3c (929b934).

.. list-table:: Sign-off figures of the release run
   :header-rows: 1

   * - Figure
     - ``tcs_partition_160``
     - ``tcs_top_160``
   * - Setup, slow corner, functional (ns)
     - +0.040
     - +0.514
   * - Hold, worst of every corner and mode (ns)
     - +0.102
     - +0.103
   * - Full-load power, typical corner (mW)
     - 19.20 (goal 22.0)
     - 91.96 (goal 109.7), of which 76.80 the four partitions
   * - Static IR drop, VDD and VSS
     - 0.048% and 0.075% (limit 2%)
     - 0.220% and 0.219% (limit 1%)
   * - Cells synthesized, placed
     - 13,857, 18,409
     - 12,491, 21,628 (65,488 logic cells with the partitions)
   * - ``core_clk`` at the registers, slow corner (ns)
     - mean arrival 1.564, skew 0.135
     - mean arrival 2.564, skew 0.361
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

The worst slews that the ``electrical`` check reports are data pins
(``_21010_/A1`` at 0.582 ns in the partition, ``rebuffer7176/A`` at
0.711 ns at the top, against 0.75 ns); clock pins are judged by the
project's transition check below.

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
   * - ``tcs_partition_160``, func
     - +0.040
     - +1.026
     - +1.192
     - +0.264
     - +0.170
     - +0.102
   * - ``tcs_partition_160``, shift
     - +8.851
     - +9.190
     - +9.385
     - +0.264
     - +0.170
     - +0.102
   * - ``tcs_top_160``, func
     - +0.514
     - +1.502
     - +1.843
     - +0.250
     - +0.165
     - +0.103
   * - ``tcs_top_160``, shift
     - +18.447
     - +18.946
     - +19.220
     - +0.250
     - +0.165
     - +0.103

Own checks
----------

Every own check ran on the 1.4 layouts, each with its failing cases::

    check-feed-points: PASS, signoff/tcs_top.feed_points.toml holds the feed points of build/tcs_top/final/final.def
    check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top match release 1.2's layouts
    pass floorplan utilization 50 to 54%    53.7% with 1863 flops as scan flops and 11960.5 um2 of spares
    check-reference: PASS, rtl/ equals 58083d3's RTL with d0a922c:eco/crossing_wrap.patch, and the partition's final netlist is equal to it
    reset-x: PASS, no unknown output in 7998 core and 998 ring edges, 40 frames
    cutoff-latency: PASS, 500 crossings taken, 2000 partition entries measured, 6 to 6 cycles, limit 9
    check-probes: PASS
    check-gates: PASS, 73 gates in +test=workload enable core_reset,load_idle ring_update,load_gap
    scan-shift: tcs_partition PASS, 4 chains, 1180 shift cycles
    scan-shift: tcs_top PASS, 20 chains, 1353 shift cycles
    idle-power: PASS, idle power is 3.22% of full load, limit 15%
    flat-timing: PASS func slow, setup 0.016 ns, hold 0.227 ns
    flat-timing: PASS func fast, setup 1.704 ns, hold 0.037 ns
    flat-timing: PASS shift slow, setup 18.448 ns, hold 0.227 ns
    flat-timing: PASS shift fast, setup 19.194 ns, hold 0.037 ns
    clock-tree: tcs_partition slow core_clk, 1622 sinks, insertion 1.406 to 1.604 ns, skew 0.198 ns
    clock-tree: tcs_top slow core_clk, 8626 sinks, insertion 2.135 to 2.657 ns, skew 0.522 ns
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    check-channels: PASS, partitions in a row with links south, channels at most 30 um
    check-spares: PASS, spares of both levels tied, unloaded, off the chains and clocks, within reach and budget
    transitions: PASS tcs_partition, worst clock 0.1775 ns, data 0.5978 ns on slow_1p08V_125C.spef
    transitions: PASS tcs_top, worst clock 0.2340 ns, data 0.7152 ns on slow_1p08V_125C.spef
    timing-groups: every group timed in 4 runs (no constraints compared)

The flat timing reads both routed netlists with the flow's extraction, the
partition in all four instances. Its worst setup path is the SRAM read of a
partition (+0.016 ns, +0.040 ns on the sign-off extraction); its worst hold
path, +0.037 ns, is ``scan_in[18]`` to a scan data pin of the top's pair
merge under the functional constraints, and the worst across a partition
edge is +0.078 ns (``link_data[52]``). The spares reach every register
within 90.1, 77.9 and 95.9 um in the partition's east field, south band and
A-B channel, and within 86.4 and 96.1 um in the top's strip and south
margin, against 105 um.

Timing by path group on the release layouts (``make timing-groups``, slow
corner for setup, fast for hold, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup slack (ns)
     - Hold slack (ns)
   * - Partition, SRAM read into the read register
     - +0.016
     - +1.737
   * - Partition, read register through the selector
     - +0.162
     - +0.197
   * - Partition, selector onwards
     - +0.389
     - +0.184
   * - Partition, inputs from the top
     - +0.305 (1.644 ns in the partition, against 2.5)
     - +0.111
   * - Partition, outputs to the pair merges
     - +0.808 (0.920 ns, against 1.7)
     - +0.160
   * - Partition, resets
     - +0.719 (0.549 ns, against 1.5)
     - no hold check
   * - Flat top, across partition edges into the pair merges
     - +0.553
     - +0.131
   * - Flat top, from the top into the partitions
     - +0.955
     - +0.302
   * - Flat top, ``crossing_start`` to partition 3
     - +1.117
     - +0.335
   * - Flat top, resets to partition 3, the farthest
     - +1.096 (3.175 ns, of which 0.509 ns in the partition)
     - no hold check
   * - Flat top, the top's own registers
     - +0.525 (cutoff)
     - +0.069 (pair merge)

Hand-off set
------------

``make handoff handoff-check`` built the set from the 1.4 top into
``build/handoff`` and checked it::

    handoff-gds: PASS, tcs_top with 4 partitions and 12 SRAMs, 214692 instances in each partition, 209 cells
    handoff-lef: PASS, 3118.56 by 1247.4 um as the DEF's die, 789 signal pins as placed in the DEF, VDD and VSS with 75 and 78 shapes on TopMetal2, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    handoff-manifest: 19 files in build/handoff/MANIFEST, commit 3b838453204e, not clean, 1 files changed or untracked
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds

The one changed file is ``runs/signoff.csv``, which ``--record`` wrote. The
stand-alone SDC of each mode is written at 6.25 ns. In functional mode the
views read the lane outputs 0.147 ns short of the routed top and
``scan_out`` up to 0.294 ns short, within the bounds, and the three
asynchronous inputs 0.908 to 2.326 ns long, which the check lists and does
not compare. In shift mode views and flat design differ by at most
+0.102 ns (``ring_shift``, setup) and -0.022 ns (``scan_in``, hold).

Release runs of the sign-off command
------------------------------------

``make signoff-release`` on the release build after its sign-off runs,
which runs ``signoff run signoff/LEVEL_160.toml --release`` of both levels
side by side, each with its own ``--out``::

    SIGNOFF PASS tcs_partition_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcs_top_160 (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The target itself then stopped with an error in its last line, which
printed the two verdicts with ``tail -1`` and two files; e6e1cf5 prints
them with ``tail -n 1``. The verdicts above are the runs' own last lines.

The partition met every bar, with 29 of 30 mutants and 16 of 20 control
mutants caught by the bench alone, and lines at 100% and branches at 97.8%.
The top failed one item::

    fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent, 2 set aside)

Release 1.4 therefore does not claim the release bars.

Survivors
~~~~~~~~~

The top's seven control survivors at the release run are at the sites and
of the kinds of seven of release 1.3's eight, which were traced through the
RTL and built as mutants of their own against all twelve bench runs, with
none showing at a port (``runs/release-1.3.rst``, Survivors). All eight
were built again as mutants of their own, in every instance
(``tests/cases/survivor_*.patch``), and ``make check-survivors`` ran each
against the twelve runs of the locked bench at the ports at 6.25 ns: all 96
runs ended with ``BENCH PASS``, so no port shows any of them. Its selftest
runs the same check on a mutant that the bench catches
(``tests/cases/lane_strobe_no_reset.patch``) and sees it fail, caught by
all twelve runs. The check is part of ``make own-checks``, so CI runs it.

* ``tcs_buffer.sv:45``, twice (``phase_1`` stuck at 1 in the read tag of
  ``u_partition_0``, inverted in the read entry of ``u_partition_2``);
* ``tcs_link_input.sv:78`` (the bunch register of ``u_partition_3`` on
  ``~phase_1``);
* ``tcs_partition.sv:83`` (``crossing_start`` stuck at 1 in the delayed
  load), ``tcs_partition.sv:82`` (``datapath_enable`` stuck at 0 in a
  partition's gate enable), ``tcs_pair.sv:127`` (the ring reset term of the
  list gate) and ``tcs_buffer.sv:77`` (the core reset term of the write
  gate). The clock gate check, which runs beside the bench in the full
  sign-off run, caught all four there (the same draw numbers, 99, 103, 105
  and 106), so the full run's control figure is 16 of 20.

The bench is locked, so no test can be added to it.

Found along the way
-------------------

* A first release run, on a clean clone of 4c44912, gave SIGNOFF PASS at
  both levels, but the project's transition check failed the top: on the
  sign-off command's extraction at the slow corner the clock pin
  ``clkbuf_leaf_3_core_clk/A`` had a 0.279 ns edge, against the
  specification's 0.25 ns, where the flow's own extraction had read
  0.245 ns. The net was a split of the flow's clock slew repair: the tree
  buffer ``clkbuf_leaf_0_core_clk`` in the top's strip drove one load
  1.26 mm east and two 0.96 mm west, and the repair's one buf_16, put
  halfway to the loads' centre, stood 0.2 mm from the driver and still
  drove all three over 2.2 mm. The sign-off command's ``electrical`` check
  passed it, as it holds clock pins to the data limit. From 46fa96f the
  repair gives each side of the driver a buffer of its own, and a split of
  an earlier stage may be split again once it is extracted. The top then
  read 0.234 ns at worst on the sign-off extraction. The partition, which
  needed no split, came out identical in both runs (same DEF and netlist,
  same recorded figures). The release run above is of 3b83845.
* The metal-only change trial's sign-off configurations were named
  ``tests/eco/LEVEL.toml`` with ``name = "LEVEL_160"`` inside. In the
  working checkout, where the lock is visible, the trial's partition run
  failed its lock check alone: the check pairs a configuration with the
  locked limits of its file's name, and found ``tcs_partition.limits.toml``
  not included. 79f104a renames them ``tests/eco/LEVEL_160.toml``.

Register groups
---------------

``runs/power-1.4.rst`` gives the power of each register group on this
run beside 1.3's.

Metal-only change trial
-----------------------

The trial change of each level (``tests/eco/LEVEL.eco``: three spare
inverter pairs put into named nets, two on register paths and one on an
output port) names 1.4's nets. It ran on the working build, made by the
flow of 3b83845, whose final DEF of both levels equals the release build's
byte for byte, with ``make metal-eco`` and then ``make metal-eco-signoff``
of each level with 79f104a's configurations, in the working checkout, where
the lock is visible::

    SIGNOFF PASS tcs_partition_160: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tcs_top_160: 32 passed; not applicable: rebuilt, faults
    metal-eco-selftest: PASS, the stage stopped on every bad change

Both runs passed their frozen check (base layers, pins, outline, ports and
logic against the base, 5 of 5 items), the lock and the record. At each
level the stage used six spare inverters, changed no cell (0 added,
removed, resized or moved) and routed the 12 touched nets on Metal2 and
Metal3 without a router violation or an antenna net. The stage's failing
cases stopped it on a cell that is neither a spare nor in the logic, on an
input left open and on a second driver of the 1.4 partition's net
``_08111_``.
A first run of the trial failed the partition's lock check on the
configuration's file name (Found along the way).

CI
--

``make ci`` runs the lock, design, bench, mutant and coverage checks of
``tcs_partition_160`` and ``tcs_top_160`` side by side at six threads each,
the partition's flow through placement at 6.25 ns, eqcheck of that netlist
against the RTL, ``--early`` at both levels, the floorplan and scan check
with its failing cases, the scan shift simulation of the placed partition
and the project's own checks. CI on a clean clone of 4c44912, with an
empty home folder, passed 12 of 12 steps in 827 seconds beside the first
release run; the function step took 664 s. CI on a clean clone of f65e10b,
which holds this record but for this paragraph, passed 12 of 12 steps in
810 seconds on an otherwise idle machine: the function step took 659 s,
with the mutants of the partition in 558 s and of the top in 657 s, the
partition's flow through placement 21 s, eqcheck 11 s and ``--early`` of
both levels 61 s.
CI on a clean clone of cfbb644, which adds the survivor check to the own
checks and holds this record but for this sentence, passed 12 of 12 steps
in 839 seconds on an otherwise idle machine; the function step took 625 s
and the own checks 93 s, against 29 s without the survivor check in the
CI of f65e10b.
