Lane-load change
================

Main is release 1.5 with one change of the top's RTL, at 246f769: the lane
register and ``lane_strobe`` read the frame's lanes through the held enable.
This record gives the failing run that led to it, the runs that laid the
change out and signed it off, and how the result compares with 1.5's
layouts.

The fault
---------

The locked bench's ``enable`` run gained a sweep at f809b07: each update
that clears the datapath enable is raised with the strobes stopped, the next
strobe is sampled 10 to 18 edges after ``ring_update`` rises, and an update
that sets the enable follows. On 1.5's RTL the top's run failed::

    OPEN  bench        15 of 16 items passed, 36 s
            fail run/test=enable: BENCH FAIL 106878625: enable: cycle 17101 between loads: lane_strobe 1 ...

(``signoff run signoff/tcs_top_compact.toml --only lock,bench``, with the
three rows of the run under bench, coverage and mutants listed in
``signoff/pending``.)

``frame_lanes`` in ``tcs_frame`` follows the held enable one edge late. A
load without a crossing copies the held enable at ``e + 12`` itself, so the
lane load at ``e + 13`` after a strobe sampled at ``e + 12`` still read the
old ``frame_lanes``: it loaded the frame of nine crossings back with
``lane_strobe`` high. Crossing control then closed the datapath gate, and
``lane_strobe``, a register behind that gate, stayed high through the idle
period. A load that goes out with a crossing clears the enable at
``s(M) + 2``, before the next lane load, so only this offset failed.

The change
----------

The lane register and ``lane_strobe`` take ``lanes_on``, which is
``frame_lanes`` masked by the held enable itself. ``frame_lanes`` is the
only register that the lane load or ``lane_strobe`` reads that follows the
held enable one edge late: the frame register is masked by it, and
``strobe_accepted`` does not read the enable. ``tcs_frame`` is in the top
only, so the partition's RTL, netlist and layout are those of 1.5.

With the change the top's bench passed 16 of 16 runs, and ``make
ci-function`` (lock, design, bench, mutants and coverage of both compact
configurations) passed at both levels; the three rows of
``signoff/pending`` were removed with the change. ``make check-reference``
now builds its reference from 1.2's RTL, 1.3's wrap patch and the RTL diff
of 246f769 (1120fb2). The reset, reference and survivor checks' failing case
``lane_strobe_no_reset.patch`` applies with ``--fuzz=0`` and needed the new
context line (4f09eb1).

Sign-off runs
-------------

Working run. ``make signoff SIGNOFF_OPTIONS=--record`` at 1120fb2, in the
working checkout with an empty build folder, built the SRAM release and
both levels to GDS (about three minutes of layout) and gave SIGNOFF PASS for
both compact configurations. Its record rewrote the top's figures; the
partition's 23 were unchanged. The run exited 2, because the own checks
stopped at the reset check's self-test, whose case no longer applied; 4f09eb1
mended the case, and ``make own-checks`` then passed. The figures were
committed at 9f2eee4.

Clean-clone run, which stands. ``make signoff`` on a clean clone of
9f2eee4, with ``env -i`` and a new home folder, started at 22:52 UTC on 21
December 2026 and exited 0 after 24.5 minutes::

    SIGNOFF PASS tcs_partition_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tcs_top_compact: 30 passed; not applicable: lock, frozen, rebuilt, faults

Both record checks passed against the committed figures, so the working
run and the clean clone agree within the record's bounds. The final DEFs of both levels in
the clone equal the working build's byte for byte.

.. list-table:: Sign-off figures of the clean-clone run
   :header-rows: 1

   * - Figure
     - ``tcs_partition_compact``
     - ``tcs_top_compact``
     - ``tcs_top_compact`` in 1.5
   * - Setup, slow corner, functional (ns)
     - +0.440
     - +0.812
     - +0.543
   * - Hold, worst of every corner and mode (ns)
     - +0.053
     - +0.106
     - +0.070
   * - Full-load power, typical corner (mW)
     - 19.36 (goal 22.0)
     - 92.30 (goal 109.7)
     - 92.24
   * - Static IR drop, VDD and VSS
     - 0.073% and 0.177% (limit 2%)
     - 0.202% and 0.207% (limit 1%)
     - 0.187% and 0.199%
   * - Cells synthesized, placed
     - 13,857, 18,364
     - 13,065, 21,250 (65,932 logic cells with the partitions)
     - 13,030, 21,168
   * - ``core_clk`` at the registers, slow corner (ns)
     - mean arrival 1.469, skew 0.368
     - mean arrival 2.709, skew 0.275
     - 2.700, 0.270
   * - Mutants caught, all and control, with the clock gate check
     - 29 of 30, 17 of 20
     - 30 of 30 (3 more proved equivalent), 18 of 20
     - 29 of 30, 16 of 20
   * - Lines and branches covered
     - 100% and 98.9%
     - 99.6% and 98.9%
     - 99.6% and 98.9%
   * - DRC markers, LVS
     - 0, clean
     - 0, clean (partitions as black boxes)
     - the same

The partition's figures are 1.5's, as its layout is. The top's worst setup
path runs from the core reset synchronizer to the cutoff's window gate, and
its worst hold at the fast corner is a scan input (``u_cutoff.stage_index[1]``
into ``u_frame.entry_number[84]``'s ``SCD``). The ``electrical`` check's
worst slew at the top is a data pin, ``rebuffer6817/A`` at 0.711 ns against
0.75 ns (1.5: 0.648 ns).

.. list-table:: Worst slack (ns) of the top's sign-off run, by corner and mode
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.812
     - +2.099
     - +2.420
     - +0.295
     - +0.194
     - +0.106
   * - shift
     - +24.011
     - +26.324
     - +27.597
     - +0.295
     - +0.194
     - +0.106

The layout against 1.5's
------------------------

``make eco-base ECO_BASE_COMMIT=458761c`` built 1.5's layouts of both
levels in a worktree of their own. The partition's final DEF, netlist and
SPEF there equal main's byte for byte, as do its LEF and its five timing
views; its GDS differs only in the file's dates, and KLayout's layout
comparison (``LayoutDiff``) finds no difference. The top's die area and its whole ``PINS``
section (791 pins, the ``VDD`` and ``VSS`` straps included) are equal too,
and the four partitions stand at the same places and orientations, so the
block drops in where 1.5 sits. The top's own cells are placed and routed
anew: 35 more cells after synthesis and 82 more placed.

Own checks
----------

Every own check of the clean-clone run passed, each with its failing
case::

    check-feed-points: PASS, signoff/tcs_top.feed_points.toml holds the feed points of build/tcs_top/final/final.def
    check-pins: PASS, the outlines, pins and straps of tcs_partition and tcs_top hold to flow/pins/plan.toml
    check-reference: PASS, rtl/ equals 58083d3's RTL with d0a922c:eco/crossing_wrap.patch and 246f769's RTL change, and the partition's final netlist is equal to it
    cutoff-latency: PASS, 500 crossings taken, 2000 partition entries measured, 6 to 6 cycles, limit 9
    check-gates: PASS, 73 gates in +test=workload enable core_reset,load_idle ring_update,load_gap
    check-survivors: PASS, 8 mutants, none caught by the 12 bench runs
    check-scan-top: PASS, 20 chains of the final netlist
    idle-power: PASS, idle power is 2.96% of full load, limit 15% (final netlist, extracted parasitics on 88544 of 90096 drivers, 3860 open spare outputs apart)
    check-flat-timing: PASS, setup and hold met in both modes at both corners
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    check-channels: PASS, partitions in a row with links south, channels at most 30 um
    check-spares: PASS, spares of both levels tied, unloaded, off the chains and clocks, within reach and budget
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds

Flat timing gave setup +0.349 ns and hold +0.045 ns in functional mode on
the flow's extraction (1.5: +0.349 and +0.043 ns). The flat clock tree puts
``core_clk`` at the registers from 1.687 to 2.771 ns at the slow corner. The
transition check, on the sign-off command's extraction at the slow corner,
read clock edges of 0.184 ns in the partition and 0.220 ns at the top
against 0.25 ns, and data edges of 0.628 and 0.715 ns against 0.75 ns. The
top's spare reach is 84.0 um in the strip and 92.2 um in the south margin,
against 105 um; the partition's is 1.5's. In the shift-mode hand-off
comparison the worst hold of a port at the fast corner is ``lane_data`` at
+0.025 ns in the flat design and +0.026 ns in the views, the SDC's 0.05 ns
hold uncertainty included (1.5: -0.005 and +0.007 ns).

``make power-crossing-rate`` read 72.95 mW over the ``mixed`` run's stretch
of four-cycle crossings, 40.00 per us with 37.60 nonzero cells per crossing,
and 93.10 mW over the workload's busy window, on the working build (1.5:
72.92 mW).

Release runs of the sign-off command
------------------------------------

``make signoff-release`` on the clean clone's build, each configuration on
six threads, took 12 minutes::

    SIGNOFF PASS tcs_partition_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS tcs_top_compact: 30 passed; not applicable: lock, frozen, rebuilt, faults

At a release run only the design's own bench counts. The partition caught
29 of 30 mutants and 16 of 20 control mutants, as in 1.5. The top caught 30
of 30 and 15 of 20 control mutants (4 more proved equivalent), against the
bar of 14, where 1.5's release run drew 12. Both levels therefore pass the
release bars. The top's five control survivors are ``phase_1`` inverted in
the buffer's read entry (``tcs_buffer.sv`` line 45) and the link input's
bunch (``tcs_link_input.sv`` line 78), ``crossing_start`` stuck at 1 in the
partition's load start and ``datapath_enable`` stuck at 0 in its gate
enable (``tcs_partition.sv`` lines 83 and 82), and a reset stuck in the
buffer's write gate enable (``tcs_buffer.sv`` line 77). All five are among
the eight cases of ``make check-survivors``, which passed in the clean-clone
run on the new bench: none shows at a port.

Metal-only change trial
-----------------------

The top's trial change names nets of main's routed top (3f7ac73), since
1.5's are gone: ``_11928_`` into ``u_frame.entry_number[32]`` beside
cluster 01 (8.6 um, the strip's lower row), ``net8273`` from a partition's
histogram into ``u_pair_east.pair_hist[114]`` beside cluster 40 (11.0 um,
upper row), and the output port net ``lane_data[136]``, whose driver is
37.8 um from cluster 33, the nearest of any lane port's driver to a
cluster. The partition's trial change is 1.5's, on the same partition
layout.

``make metal-eco-trial SIGNOFF_THREADS=8`` on the working build (the same
final DEFs as the clean clone's) took 20 minutes and exited 0::

    SIGNOFF PASS tcs_partition_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS tcs_top_compact: 32 passed; not applicable: rebuilt, faults
    metal-eco-selftest: PASS, the stage stopped on every bad change

At each level the stage used six spare inverters and changed no cell (0
added, removed, resized or moved, of 40,174 partition and 52,053 top cells
compared), with no router violation and no antenna net. It routed the 12
touched nets on Metal2 and Metal3; at the top it moved two other nets aside
(``net6658`` and ``spare_c33_tie_4_lo``), in the partition none. Both
frozen checks passed (base layers, pins, outline, ports and logic, 0
changes each). Sign-off's setup and hold after the change are the base's:
+0.440 and +0.053 ns in the partition, +0.812 and +0.106 ns at the top. The
port net ``lane_data[136]`` grew from 18.4 to 62.9 um of wire, and its
setup slack at slow on the flow's extraction went from 1.552 to 1.371 ns.

CI
--

``bash .ci/run`` on a clean clone of 268a3f7, started with ``env -i`` and a
new home folder, so that only ``PATH`` and ``HOME`` were set, with nothing
else running, exited 0 at 00:00 UTC on 22 December 2026:

::

    === function took 419 s
    === layout-partition took 8 s
    === equivalence took 5 s
    === signoff-early took 21 s
    === floorplan-check took 2 s
    === floorplan-check-selftest took 13 s
    === scan-shift took 1 s
    === own-checks took 37 s
    12 passed, 0 failed

It took 510 seconds in all. The commits after 268a3f7 change only records.
