Release 1.3
===========

Release 1.3 is commit d0a922c: the crossing number wraps from 3563 to 0, as
a metal-only change of the release 1.2 top. The commits after it change CI
(d08ba53), add a failing case to the transition check's selftest (1859bcb)
and add records and documents; none changes what the layouts or the
sign-off runs read. Its release run followed the
README as a new user would: a clean clone of the repository, a new home
folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release and both levels from RTL to GDS with the
scripts of 1.2, held the rebuilt layouts to 1.2's digests, applied the
patches in ``eco/`` to a copy and synthesized it, made the metal-only
change on the base top, ran the sign-off command on the partition and then
on the base top and the changed top side by side, the project's own checks
on the base and on the changed top, the mask comparison and the wrap run,
and built and checked the hand-off set from the changed top.
It started at 00:07 UTC on 21 December 2026 and ended with exit status 0 at
02:05, after 116 minutes on up to 15 threads, beside a CI run for its first
half hour and the two release runs of the sign-off command in its last.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tcs_top_wrap: 30 passed; not applicable: lock, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout and printed ``LOCK PASS``. The
changed top's frozen check and goals::

    PASS  frozen       12 of 12 items passed
            base_layers 0 changes, pins 0 changes, outline 0 changes, ports 0 changes,
            Via3, Metal4, Via4, Metal5, TopVia1, TopMetal1, TopVia2, TopMetal2 0 changes each
    PASS  goals        9 of 9 items passed
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0 (each at most 0)
            bench_throughput 64, bench_latency 9 to 9, die_area_um2 3.8901e+06, power_mw 77.651
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed

The base top runs without ``--record``, since its figures are those of 1.2
and ``runs/signoff.csv`` already holds them; its ``record`` check compared
them and passed. The changed top's figures were recorded for the first time
(23 rows). Its setup slack is +1.340 ns and hold +0.109 ns, its power
77.65 mW and its drop 0.175% on VDD and 0.167% on VSS, and it caught 29 of
30 mutants and 16 of 20 control mutants of the patched RTL, with lines at
99.6% and branches at 98.9%.

Base
----

``make check-base`` on the rebuilt layouts::

    check-base: tcs_partition DEF equals the recorded base
    check-base: tcs_partition GDS equals the recorded base
    check-base: tcs_top DEF equals the recorded base
    check-base: tcs_top GDS equals the recorded base
    check-base: PASS, tcs_partition and tcs_top DEF and GDS equal the base of runs/release-1.2.digests

Its selftest failed the check on a GDS shape moved by 5 nm, a DEF
component moved by one site, a cut GDS and a missing DEF, and passed a GDS
written back unchanged. The partition and the base top signed off with the
figures of 1.2, as their layouts are 1.2's.

The change
----------

The crossing number registers take the next number through a count enable,
``_11518_`` in the 1.2 netlist, which is low when ``counter_reset`` or the
restart flag asks for 0. It reaches all twelve bits through one gate,
``_21888_``, which ANDs it with the accepted strobe. The change file
(``eco/tcs_top.eco``) builds a full 12-bit compare of the number with 3563
(``0xdeb``) from spare gates and feeds ``_21888_`` the enable ANDed with
"some bit differs". The enable's other load, the restart flag's next state,
keeps the old enable, as the patched RTL leaves that flag alone.

The gates come from clusters 01 and 02, the two nearest the number
registers (about 46 and 97 um from their centre): four NAND2, four NOR2,
two A21OI whose third input stays on its tie, so that each acts as a NAND2,
one O21AI and two inverters. Bits 0, 4, 5 and 11 are read behind a hold
cell or a fanout buffer, whose nets lie on Metal1 to Metal3 alone and have
a load to spare; bit 0's own net already has the kit's limit of eight loads,
and the others reach Metal4.

The stage (``make wrap-change``) reported::

    spares_used                  13
    layers                       Metal2-Metal3
    cells_compared               54350
    cells_added                  0
    cells_removed                0
    cells_resized                0
    cells_moved                  0
    nets_touched                 31
    nets_rerouted                31
    nets_moved_aside             0
    router_violations            0
    antenna_nets                 0

Masks
-----

``make check-masks`` compared the changed top's GDS with the base's, both
with the partitions and SRAMs merged::

    masks: layers that differ: Metal1.drawing(8/0) Metal2.drawing(10/0) Via1.drawing(19/0) Via2.drawing(29/0) Metal3.drawing(30/0)
    masks: new masks: Metal2.drawing(10/0) Via1.drawing(19/0) Via2.drawing(29/0) Metal3.drawing(30/0)
    masks: PASS, cells and placements unchanged, 5 layers differ, all on the metal stack
    check-masks-selftest: PASS, the comparison failed on a moved Cont shape, a moved GatPoly shape and a moved instance, and passed a moved Metal2 shape

The Metal1 shapes were written anew around the new pin access, but their
merged geometry is that of 1.2, so the change needs four new masks: Via1,
Metal2, Via2 and Metal3.

Wrap run
--------

``make check-wrap`` ran the patched bench's ring-reset run, which holds the
wrap, on the patched RTL and on the changed top's routed netlist, and its
selftest on the 1.2 RTL and the rebuilt base's netlist::

    check-wrap-rtl: PASS, +test=ring_reset,load_reset on the patched RTL
    check-wrap-netlist: PASS, +test=ring_reset,load_reset on build/metal_eco/tcs_top/final/final.v
    check-wrap-selftest: PASS, the bench failed the 1.2 RTL at the wrap after crossing 3563
    check-wrap-selftest: PASS, the bench failed build/tcs_top/final/final.v at the wrap after crossing 3563

The run counts each pair of checked frames across the orbit's end: two
plain wraps (one at mixed crossing lengths with the data path on, one at
three-cycle crossings after a stretch with it off), and ``counter_reset``
with the strobe that would take 3563, between it and the one before, with
the strobe after 3563 and between that one and 3563. The bench keeps its
twelve runs; the wrap replaced the 1.2 stretch that ran the number past
4095. With Verilator, as the sign-off command builds it, the twelve runs
took 8.5 s of processor time, against 7.4 s for the 1.2 bench.

Own checks on the changed top
-----------------------------

``make wrap-checks`` ran every own check on the changed top::

    check-feed-points: PASS, signoff/tcs_top.feed_points.toml holds the feed points of build/metal_eco/tcs_top/final/final.def
    wrap-floorplan: PASS, 23 targets met on build/metal_eco/tcs_top/final/final.def
    reset-x: PASS, no unknown output in 6883 core and 1003 ring edges, 40 frames
    cutoff-latency: PASS, 500 crossings taken, 2000 partition entries measured, 6 to 6 cycles, limit 9
    check-gates: PASS, 73 gates in +test=workload enable core_reset,load_idle ring_update,load_gap
    check-scan-top: PASS, 20 chains of the final netlist
    idle-power: PASS, idle power is 3.15% of full load, limit 15%
    check-flat-timing: PASS, setup and hold met in both modes at both corners
    flat-timing: PASS func slow, setup 0.946 ns, hold 0.255 ns
    flat-timing: PASS func fast, setup 2.692 ns, hold 0.086 ns
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    clock-tree: tcs_top slow core_clk, 8626 sinks, insertion 2.305 to 2.729 ns, skew 0.424 ns
    transitions: PASS tcs_top, worst clock 0.2127 ns, data 0.7232 ns on slow_1p08V_125C.spef
    check-spares-change: PASS, report in build/metal_eco/tcs_top/spares/check.rpt
    masks: PASS, cells and placements unchanged, 5 layers differ, all on the metal stack
    wrap-checks: PASS, every own check on build/metal_eco/tcs_top/final

Each ran with its failing cases, which the base's checks share where the
case spoils the partition or the released RTL. The base's own checks ran
as well, as in 1.2, and passed.

Spares after the change::


    check-spares: tcs_top change eco/tcs_top.eco, 65 operations, 38 spare pins named, 13 spares used
    check-spares: tcs_top north_strip after tcs_top.eco, spares left inv 130 of 132, nand2 84 of 88, nor2 84 of 88, aoi21 42 of 44, oai21 43 of 44, 42 of 44 clusters complete, reach 160.5 um, 52 registers beyond 105.0 um
    check-spares: tcs_top south_margin after tcs_top.eco, no spare used, 16 of 16 clusters complete, reach 86.2 um, 0 registers beyond 105.0 um
    check-spares: PASS tcs_top with tcs_top.eco, 1440 spares in 60 clusters, 13 used as the change file says, every other input tied, reach and area of the base within limits
    check-spares-change-selftest: PASS, eco/tcs_top.eco passed and the check failed on every case

The strip's nearest complete cluster lies beyond 105 um of some registers
near clusters 01 and 02, since those clusters no longer hold their whole
mix. The check reports this and does not fail on it: mix and reach are
judged on the base, whose cells the change keeps. No region has used its
last spare of a type.

Hand-off set
------------

``make wrap-handoff`` built the set from the changed top into
``build/handoff_wrap`` and checked it::

    spare_list: tcs_top, 4880 spares in build/metal_eco/tcs_top/spares/spares.csv, 13 used by the change
    handoff-manifest: 19 files in build/handoff_wrap/MANIFEST, commit d0a922c7bc85, not clean, 1 files changed or untracked
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds

The one changed file is ``runs/signoff.csv``, which ``--record`` wrote with
the changed top's first figures; it was committed from this run as
c42807b. The partition's views and GDS in the set are those of 1.2.

Release runs of the sign-off command
------------------------------------

``signoff run signoff/LEVEL.toml --release`` of the partition and the
changed top, each with its own ``--out``, on the release build after its
sign-off runs, with the clone's ``runs/signoff.csv`` that holds the changed
top's figures:

::

    SIGNOFF PASS tcs_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcs_top_wrap (not signed off): 30 passed; failed: mutants; not applicable: lock, rebuilt, faults

The partition met every bar. The changed top failed one item::

    fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

Release 1.3 therefore does not claim the release bars.

Survivors
~~~~~~~~~

The eight control survivors of 1.2 survive again, on the same draw. Each
was traced through the RTL and built as a mutant of its own, in every
instance, against all twelve bench runs; every one passed them all, so none
shows at a port:

* ``tcs_buffer.sv:45``, three times (``phase_1`` stuck or inverted in the
  read tag, write index and read entry of a partition's buffer): the
  registers then load at more edges, but their source, the crossing index,
  changes only at a crossing start, so the value at each use is the same.
* ``tcs_link_input.sv:78`` (the bunch register loaded on ``~phase_1``): the
  link register's gate holds the link words for the strobe cycle and the
  next, so the vote reads the same words. Words that change from the third
  cycle, which the bench already drives, reach the link register only after
  the vote.
* ``tcs_partition.sv:83`` (``crossing_start`` stuck at 1 in the delayed
  load): a load without a crossing copies the ring a second time, inside
  the window in which the interface forbids shifting, so both copies are
  the same.
* ``tcs_partition.sv:82`` (a partition's gate enable held to its own
  term), ``tcs_pair.sv:127`` (the ring reset term of the list gate) and
  ``tcs_buffer.sv:77`` (the core reset term of the write gate): these change
  only which edges a clock gate passes while the registers behind it hold
  or reload the same values, so only power changes. The clock gate check
  catches them.

Found along the way
-------------------

* The first change file built the compare with A21OI gates on pairs of
  ones, which gives "not both ones" where "both ones" was meant. The
  changed top's ``equiv`` and ``rtl`` checks failed on 10 of the 12 number
  registers; the compare was rebuilt from NAND2 and NOR2 terms and checked
  against all 4,096 numbers before the next layout, and both proofs passed.
* Routed without a bound, the change's longer nets went up to Metal5.
  ``set_net_routing -layers Metal2-Metal3`` on the touched nets kept them
  low, but the three bit nets that reached Metal4 were then routed anew and
  lost their Metal4 pieces, which the frozen check named. Tapping those
  bits behind their fanout buffers, whose nets lie on Metal1 to Metal3,
  left Via3 and every layer above as in the base. A bound set for the whole
  design (``set_routing_layers``) shut the partitions' pins out of reach and
  stopped the router.
* The base's transition check read a sign-off extraction of an older
  layout in a working build and reported slews without wire; the check now
  fails when a connected driver has no parasitics.
* The floorplan and scan check traced chain clocks through buffers only,
  and the routed tree's inverter levels failed the ring clock's chain on a
  final layout; it now follows inverters too.

CI
--

CI on a clean clone of 894b26d (the scripts of d0a922c and one more
document) with an empty home folder passed 12 of 12 steps in 24 minutes, on
a machine that the release run was loading. The function step took 1,250
s, with the mutants of the partition, the base top and the changed top side
by side. d08ba53 then moved the base top's mutants from CI to ``make
signoff``, as its RTL and bench are those of 1.2.
CI on a clean clone of 0e6e8ac, with an empty home folder, passed 12 of 12 steps in 774 seconds on an otherwise
idle machine; the function step took 622 s, with the mutants of the
partition in 497 s and of the changed top in 619 s.

Rebuilt from its own commit
---------------------------

Main now carries release 1.4, so release 1.3 is built only from d0a922c.
``make signoff-1.3`` checks that commit out in a worktree under ``build/``,
where no lock is visible, and runs its own ``make signoff`` there. It was run
once on a clean clone of 89b1a3c with an empty home folder, as
``make signoff-1.3 SIGNOFF_OPTIONS=--record``. It took 132 minutes, on a
machine that 1.4's working runs were loading, and exited 0:

::

    check-base: PASS, tcs_partition and tcs_top DEF and GDS equal the base of runs/release-1.2.digests
    SIGNOFF PASS tcs_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS tcs_top_wrap: 30 passed; not applicable: lock, rebuilt, faults, record
    masks: layers that differ: Metal1.drawing(8/0) Metal2.drawing(10/0) Via1.drawing(19/0) Via2.drawing(29/0) Metal3.drawing(30/0)
    wrap-checks: PASS, every own check on build/metal_eco/tcs_top/final
    check-wrap-netlist: PASS, +test=ring_reset,load_reset on build/metal_eco/tcs_top/final/final.v
    check-wrap-selftest: PASS, the bench failed the 1.2 RTL at the wrap after crossing 3563
    handoff-check: PASS, every port present and within the bounds

The lock check is not applicable there, since the worktree sees no lock.
The figures that the run recorded into the worktree's ``runs/signoff.csv``
for ``tcs_partition``, ``tcs_top`` and ``tcs_top_wrap`` equal, line for
line, those recorded from the release run above (commit c42807b). With
``--record`` the record check writes rather than compares, so it is not
applicable to the partition and the changed top; the base top, which that
Makefile runs without ``--record``, passed it against d0a922c's records.
