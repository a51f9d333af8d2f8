Release 1.2
===========

Release 1.2 is commit 58083d3. Its release run followed the README as a new
user would: a clean clone of the repository, a new home folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release, both levels from RTL through the spare
stage and the ECO stage to GDS and the partition's views in both modes,
checked the top's feed points and the floorplan and scan targets of both
levels, ran the sign-off command on each level, then the project's own
simulation, layout, transition and spare checks, and built and checked the
hand-off set. It started at 20:25 UTC on 20 December 2026 and ended with
exit status 0 at 21:51, after 86 minutes on eight threads, partly beside
the trial sign-off runs and a CI run. The CI run, on a clean clone of
7704a1c (the same scripts as 58083d3 with one more document) with an empty
home folder, passed 12 of 12 steps in 735 seconds.

An earlier run of the same kind, on commit cb62a06, gave the same verdicts
but failed the idle power check: the spares' 3,860 open outputs drive no
wire, so the SPEF files covered only 88,171 of 93,583 drivers, under the
check's floor of 95%. 58083d3 counts them apart and changes nothing else
that the layout or the sign-off runs read. The final DEFs and netlists of
both levels of the two runs are the same line for line without their
headers, and their GDS the same by KLayout's layout comparison. The release
runs of the sign-off command and the trial metal-only changes below ran on
the build of cb62a06.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout and printed ``LOCK PASS``. The goals
passed::

    tcs_partition  die_area_um2                  7.6188e+05 (at most 7.93e+05)
    tcs_partition  power_mw                      16.371 (at most 18.9)
    tcs_top        bench_throughput              64 (at least 64)
    tcs_top        bench_latency_min_crossings   9 (at least 9)
    tcs_top        bench_latency_max_crossings   9 (at most 9)
    tcs_top        die_area_um2                  3.8901e+06 (at most 4.033e+06)
    tcs_top        power_mw                      77.649 (at most 94)

Figures against release 1.1
---------------------------

Each figure of 1.1 comes from the release run of 05ea3d2
(``runs/release-1.1.rst``), each of 1.2 from the run above; slack in ns
from ``report.json`` of each level, where setup counts the recovery and
output checks and hold the removal and output checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tcs_partition`` 1.1
     - ``tcs_partition`` 1.2
     - ``tcs_top`` 1.1
     - ``tcs_top`` 1.2
   * - Setup, func, slow / typical / fast
     - +0.939 / +2.097 / +2.607
     - +0.958 / +2.099 / +2.619
     - +1.465 / +2.472 / +2.863
     - +1.340 / +2.355 / +2.780
   * - Hold, both modes, slow / typical / fast
     - +0.313 / +0.199 / +0.126
     - +0.280 / +0.188 / +0.110
     - +0.310 / +0.181 / +0.100
     - +0.353 / +0.203 / +0.108
   * - Setup, shift, slow
     - +8.873
     - +8.777
     - +18.240
     - +18.614
   * - Worst transition on sign-off's extraction, clock / data
     - 0.190 / 0.650
     - 0.190 / 0.597
     - 0.283 / 0.708
     - 0.213 / 0.723
   * - Power, full-load stretch, typical corner (mW)
     - 16.67 (cells 9.75)
     - 16.37 (cells 9.45)
     - 79.37 (own cells 12.68)
     - 77.65 (own cells 12.16)
   * - Clock / sequential / combinational power (mW)
     - 2.16 / 4.80 / 2.79
     - 1.86 / 4.79 / 2.79
     - 3.42 / 5.93 / 3.33
     - 3.12 / 5.91 / 3.14
   * - Leakage (uW)
     - 3.64
     - 3.75
     - 4.03
     - 4.03
   * - Static drop VDD / VSS
     - 0.044% / 0.063%
     - 0.043% / 0.066%
     - 0.192% / 0.184%
     - 0.175% / 0.167%
   * - Die area (um2)
     - 761,883
     - 761,883
     - 3,890,092
     - 3,890,092
   * - Floorplan utilization
     - 51.8%
     - 53.4% with the spares
     - 
     - 
   * - Cells synthesized / placed
     - 13,788 / 17,543
     - 13,788 / 18,496
     - 12,546 / 19,546
     - 12,536 / 20,326
   * - Cell area, routed (um2)
     - 269,887
     - 280,933
     - 299,940
     - 309,778
   * - Spares: clusters, cells, area (um2)
     - none
     - 36, 860, 11,960.5
     - none
     - 60, 1,440, 20,357.6
   * - Mutants, all / control, with the gate check
     - 29 of 30 / 17 of 20
     - 29 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 100% / 98.9%
     - 100% / 98.9%
     - 99.6% / 98.9%
     - 99.6% / 98.9%
   * - Flat top, setup at slow / hold at fast
     - 
     - 
     - +0.897 / +0.068
     - +0.946 / +0.086
   * - Clock skew, ``core_clk``, own check at slow
     - 0.263
     - 0.188
     - 0.469 (flat)
     - 0.424 (flat)
   * - Idle power, share of full load
     - 
     - 
     - 3.43%
     - 3.15%

The 1.1 partition's worst clock edge on sign-off's extraction was timed
after its release (``runs/timing-1.1.rst``). The top's own cells are its power less the four partitions and the
SRAMs (``macro_power_mw``). The spares add leakage only, since they are
tied and never switch: 0.11 uW in the partition. Its power fell by 0.30 mW
with a clock tree built on the new placement (clock power 1.86 against
2.16 mW). The
throughput (64), latency (9 crossings, 920 of 920 frames), histogram to
cutoff (6 cycles), channels (29.76 um), timing exceptions (10 over 986
endpoints in the partition, 12 over 72 at the top), DRC (0 markers) and LVS
(clean at both levels) are those of 1.1.

Spares
------

``make check-spares`` on the final layouts::

    check-spares: tcs_partition east_field, 1573 registers, 28 of 28 clusters complete, reach 93.4 um, limit 105.0 um
    check-spares: tcs_partition south_band, 122 registers, 4 of 4 clusters complete, reach 81.4 um, limit 105.0 um
    check-spares: tcs_partition ab_channel, 168 registers, 4 of 4 clusters complete, reach 99.1 um, limit 105.0 um
    check-spares: tcs_partition spare area 11960.5 um2 in 860 cells, budget 12000.0 um2
    check-spares: PASS tcs_partition, 860 spares in 36 clusters, every input tied, reach and area within limits
    check-spares: tcs_top north_strip, 2138 registers, 44 of 44 clusters complete, reach 84.0 um, limit 105.0 um
    check-spares: tcs_top south_margin, 8 registers, 16 of 16 clusters complete, reach 86.2 um, limit 105.0 um
    check-spares: tcs_top spare area 20357.6 um2 in 1440 cells, budget 24000.0 um2
    check-spares: tcs_top 78 registers outside every region, taken to the nearest
    check-spares: PASS tcs_top, 1440 spares in 60 clusters, every input tied, reach and area within limits

The 78 top registers outside every region stand in the pin-escape rows
just below the strip and were measured against the strip's clusters. The
spare lists of the hand-off set hold 860 rows for the partition and 4,880
for the top (1,440 and four times 860).

Release runs of the sign-off command
------------------------------------

``signoff run signoff/LEVEL.toml --release`` of both levels, each with its
own ``--out``, on the build of cb62a06:

::

    SIGNOFF PASS tcs_partition: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL tcs_top (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

At a release run only the locked bench counts. The partition met every
bar: 29 of 30 mutants and 16 of 20 control mutants caught (bar 14), lines
100% and branches 97.8%. The top failed one item::

    fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

Its control survivors are ``tcs_buffer.sv:45`` three times (``phase_1``
stuck or inverted in the read tag, write index and read entry of a
partition's buffer), ``tcs_link_input.sv:78`` (the bunch register loaded
on ``~phase_1``), ``tcs_partition.sv:83`` (``crossing_start`` stuck at 1 in
the delayed load), ``tcs_partition.sv:82`` (``datapath_enable`` stuck at 0
in a gate enable), ``tcs_pair.sv:127`` (the ring reset term of the list
gate's enable) and ``tcs_buffer.sv:77`` (the core reset term of the write
gate's enable). The last three only cost or save power, which the ports
cannot show, and the first five are registers whose copies change only at
a crossing start. The gate check, which runs as an extra bench in the
ordinary sign-off runs, catches four of them (16 of 20). The bench stays
locked while the workload carries the power goals, so release 1.2 does not
claim the release bars. The other release items passed at both levels.

Trial metal-only change
-----------------------

``make metal-eco-trial`` ran from 58083d3 on the base of the release build,
with ``tests/eco/LEVEL.eco``: at each level three pairs of spare inverters,
two on register paths and one on the net of an output port.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tcs_partition``
     - ``tcs_top``
   * - Sign-off of the result
     - SIGNOFF PASS, 30 checks, ``frozen`` among them
     - SIGNOFF PASS, 31 checks, ``frozen`` among them
   * - Frozen: base_layers, pins, outline, ports, logic
     - 0 changes each
     - 0 changes each
   * - Cells added / removed / resized / moved
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - Nets rerouted (sign-off) / touched by the change
     - 13 / 12
     - 13 / 12
   * - Router violations / antenna nets
     - 0 / 0
     - 0 / 0
   * - Level's setup / hold at sign-off
     - +0.958 / +0.110, as the base
     - +1.340 / +0.108, as the base

Slack through the touched nets before and after, with the flow's
extraction (``build/metal_eco/LEVEL/metal_eco.rpt``), in ns:

.. list-table::
   :header-rows: 1

   * - Level, net, nearest cluster
     - Path
     - Setup slow
     - Hold fast
     - Wire (um)
   * - partition, ``_08013_``, c00
     - ``link_words[73]`` to ``u_router.slots[9]``
     - 4.780 to 4.676
     - 0.428 to 0.463
     - 14.0 to 32.2
   * - partition, ``_02607_``, c20
     - ``entry_bin[0]`` to ``u_selector.chosen[8]``
     - 4.160 to 4.074
     - 0.576 to 0.607
     - 8.3 to 13.6
   * - partition, ``packed_cells[124]``, c25
     - output port
     - 2.692 to 2.463
     - 0.153 to 0.226
     - 31.2 to 159.0
   * - top, ``_11249_``, c03
     - into ``u_frame.entry_bin[33]``
     - 4.251 to 4.153
     - 0.272 to 0.307
     - 3.5 to 15.6
   * - top, ``_03477_``, c20
     - into ``u_cutoff.suffix[39]``
     - 1.874 to 1.783
     - 0.369 to 0.402
     - 14.0 to 16.8
   * - top, ``lane_data[67]``, c32
     - output port
     - 2.352 to 2.153
     - 0.195 to 0.258
     - 8.9 to 102.7

Each pair adds 0.08 to 0.10 ns on a register path and about 0.2 ns on an
output, where the nearest cluster stands 50 to 60 um from the port edge.
The after-wire is the sum over the net and the two new nets. The router
moved one other net aside at each level (``_08049_``, ``_02712_``), which
the frozen check allows, since it keeps the base layers and not the
routing. The stage's failing cases passed: it stopped on a change that takes
a cell neither spare nor in the logic, one that leaves an input open and
one that gives a net a second driver (``tests/cases/metal_eco_*.eco``).

The path for a later release was tried too. ``make eco-base
ECO_BASE_COMMIT=58083d3``, run from 2bfb819, checked 58083d3 out in a
worktree and built its final layouts there; both final DEFs are the release
run's line for line without their headers. ``make metal-eco
ECO_BASE_COMMIT=58083d3`` then applied both change files to that base, with
0 cells added, removed, resized or moved, 13 nets rerouted at each level and
no router violation. The sign-off of those results was not run again.

Own checks
----------

Each check and its failing case ran on the same build::

    check-feed-points: PASS, signoff/tcs_top.feed_points.toml holds the feed points of build/tcs_top/final/final.def
    check-feed-points-selftest: PASS, the check failed on tests/cases/feed_points_stale.toml
    check-reset-x: PASS
    check-reset-x-selftest: PASS, the check failed on tests/cases/lane_strobe_no_reset.patch
    check-cutoff-latency: PASS
    check-cutoff-latency-selftest: PASS, the check measured and failed tests/cases/cutoff_entry_late.patch
    check-probes: PASS
    check-probes-selftest: PASS, +test=parity failed on tests/cases/parity_error_dropped.patch
    check-gates: PASS, 73 gates in +test=workload enable core_reset,load_idle ring_update,load_gap
    check-gates-selftest: PASS, the check failed on tests/cases/gate_pack_open.patch tests/cases/gate_window_closed.patch tests/cases/gate_held_load_twice.patch naming the spoiled gates
    check-scan-partition: PASS, 4 chains of the final netlist
    check-scan-top: PASS, 20 chains of the final netlist
    check-scan-selftest-partition: PASS, the check failed chains 1 2 on tests/cases/scan_chains_crossed.tcl
    check-scan-selftest-top: PASS, the check failed chains 1 2 5 6 9 10 13 14 on tests/cases/scan_chains_crossed.tcl at the top
    idle-power: PASS, idle power is 3.15% of full load, limit 15% (final netlist, extracted parasitics on 88171 of 89723 drivers, 3860 open spare outputs apart)
    check-idle-power-selftest: PASS, the check measured and failed tests/cases/datapath_gate_open.tcl
    flat-timing: PASS func slow, setup 0.946 ns, hold 0.255 ns
    flat-timing: PASS func fast, setup 2.692 ns, hold 0.086 ns
    flat-timing: PASS shift slow, setup 18.605 ns, hold 0.255 ns
    flat-timing: PASS shift fast, setup 19.250 ns, hold 0.086 ns
    check-flat-timing-selftest: PASS, the check failed setup on tests/cases/flat_timing_tight_clock.sdc
    clock-tree: tcs_partition slow core_clk, 1622 sinks, insertion 1.297 to 1.485 ns, skew 0.188 ns
    clock-tree: tcs_top slow core_clk, 8626 sinks, insertion 2.305 to 2.729 ns, skew 0.424 ns
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    check-clock-tree-selftest: PASS, the check failed on tests/cases/clock_pin_open.tcl and tests/cases/spare_clock_on_tree.tcl
    check-channels: PASS, partitions in a row with links south, channels at most 30 um
    check-channels-selftest: PASS, the check failed on tests/cases/partition_moved.tcl
    transitions: PASS tcs_partition, worst clock 0.1895 ns, data 0.5969 ns on slow_1p08V_125C.spef
    transitions: PASS tcs_top, worst clock 0.2127 ns, data 0.7232 ns on slow_1p08V_125C.spef
    check-transitions-selftest: PASS, the check failed the partition's clock at 0.15 ns
    check-spares: PASS, spares of both levels tied, unloaded, off the chains and clocks, within reach and budget
    check-spares-selftest: PASS, the check failed on every case
    FIGURE histogram_to_cutoff_cycles 6

The floorplan and scan target check ran in the same call, before the
sign-off runs, at both levels, and every item passed, among them::

    pass floorplan utilization 50 to 54%    53.4% with 1863 flops as scan flops and 11960.5 um2 of spares
    pass spare flops, counted apart         68
    pass chains hold every scan flop        1863 of 1863, spares apart
    pass spare in chain                     none of 68
    pass core as in the settings            0.00 3.78 3118.56 1243.62, settings 0.00 3.78 3118.56 1243.62
    pass spare cells placed                 1440 cells, 20357.6 um2
    pass chains hold every scan flop        2146 of 2146, spares apart

and its selftests failed the partition's bad cases and the top's outline,
spare-in-chain and flop-out-of-chain cases. The spare check's selftest
failed each of its seven cases with the spoiled cell named (an input left
open, an output loaded, a spare in a chain, a spare on a clock net, a
cluster without its MUX2, a budget of 10,000 um2, a register 128.4 um from
a complete cluster).

Hand-off set
------------

::

    handoff-gds: PASS, tcs_top with 4 partitions and 12 SRAMs, 216055 instances in each partition, 209 cells
    handoff-lef: PASS, 3118.56 by 1247.4 um as the DEF's die, 789 signal pins as placed in the DEF, VDD and VSS with 75 and 78 shapes on TopMetal2, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    spare_list: tcs_partition, 860 spares in build/tcs_partition/spares/spares.csv
    spare_list: tcs_top, 4880 spares in build/tcs_top/spares/spares.csv
    handoff-manifest: 19 files in build/handoff/MANIFEST, commit 58083d33d5ce, clean
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds
    handoff-check-selftest: PASS, the check failed on tests/cases/handoff_port_removed.py in both modes and on tests/cases/handoff_shift_on_functional.py
    handoff-views-selftest: PASS, the abstract and GDS checks failed on tests/cases/handoff_lef_broken.py and tests/cases/handoff_gds_sram_empty.py

The set holds the 17 files of 1.1 and the two spare lists. Lines of the
shift-mode comparison (``build/handoff_check/report_shift.txt``), views
against the flat design of both routed netlists::

    check  corner group            ports     flat     view  view - flat     allowed         result
    setup  slow   core_rst_n           1   22.623   22.667  +0.043 +0.043   -0.250 +0.250   pass
    setup  slow   ring_out             1   18.317   18.317  -0.001 -0.001   -0.250 +0.250   pass
    setup  slow   ring_update          1   27.292   29.614  +2.322 +2.322                   bound by set_max_delay, not compared
    hold   fast   core_rst_n           1    0.251    0.253  +0.002 +0.002   -0.050 +0.050   pass
    hold   fast   lane_data          224    0.021    0.022  -0.001 +0.001   -0.050 +0.050   pass
    hold   fast   scan_out            20    0.073    0.073  -0.001 +0.036   -0.050 +0.050   pass

The manifest calls the tree clean: ``--record`` wrote ``runs/signoff.csv``
with the figures that 58083d3 already holds.

Layout digests
--------------

Release 1.3 rebuilds this release as its base and must show that the
rebuilt layouts are these. The GDS carries its write date, so the files'
checksums differ on every rebuild. ``runs/release-1.2.digests`` holds instead
a digest of each level's final DEF without the lines before ``DIEAREA``, and
of its final GDS read through KLayout cell by cell, layer by layer and shape
by shape. ``scripts/layout_digest.py`` wrote it from the release run's build
above with ``make base-digests``. The build of cb62a06 and a later rebuild
of the same scripts gave the same four digests; the 1.1 build differs in all
four. ``make check-base`` compares a build with the file.
