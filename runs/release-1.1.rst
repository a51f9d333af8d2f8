Release 1.1
===========

Release 1.1 is commit 05ea3d2. Its release run followed the README as a new
user would: a clean clone of the repository, a new home folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release, both levels from RTL through the ECO stage
to GDS and the partition's views in both modes, checked the top's feed
points and the floorplan and scan targets of both levels, ran the sign-off
command on each level, then the project's own simulation and layout checks,
and built and checked the hand-off set. It started at 16:36 UTC on
20 December 2026, took 81 minutes on eight threads beside a CI run, and
ended with exit status 0. The CI run, on a clean clone of the same commit
with an empty home folder, passed 12 of 12 steps in 17 minutes.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout and printed ``LOCK PASS``. The goals
passed::

    tcs_partition  die_area_um2                  7.6188e+05 (at most 7.93e+05)
    tcs_partition  power_mw                      16.672 (at most 18.9)
    tcs_top        bench_throughput              64 (at least 64)
    tcs_top        bench_latency_min_crossings   9 (at least 9)
    tcs_top        bench_latency_max_crossings   9 (at most 9)
    tcs_top        die_area_um2                  3.8901e+06 (at most 4.033e+06)
    tcs_top        power_mw                      79.371 (at most 94)

Figures
-------

Slack in ns from ``report.json`` of each level. Setup counts the recovery and
output checks, hold the removal and output checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tcs_partition``
     - ``tcs_top``
   * - Setup, func, slow / typical / fast
     - +0.939 / +2.097 / +2.607
     - +1.465 / +2.472 / +2.863
   * - Hold, func, slow / typical / fast
     - +0.313 / +0.199 / +0.126
     - +0.310 / +0.181 / +0.100
   * - Setup, shift, slow / typical / fast
     - +8.873 / +9.203 / +9.392
     - +18.240 / +18.833 / +19.172
   * - Hold, shift, slow / typical / fast
     - +0.313 / +0.199 / +0.126
     - +0.310 / +0.181 / +0.100
   * - Worst data transition, slow (limit 0.75 ns)
     - 0.646 ns, ``u_calibrator.u_single_lane_gate.u_gate/SCE``
     - 0.708 ns, ``u_cutoff.u_suffix_gate.u_gate/SCE``
   * - Power, full-load stretch, typical corner
     - 16.67 mW (SRAMs 6.92 mW)
     - 79.37 mW, partitions included (own cells 12.68 mW)
   * - Static drop VDD / VSS
     - 0.044% / 0.063%
     - 0.192% / 0.184%
   * - Die area
     - 761,883 um2 (749.28 x 1016.82 um)
     - 3,890,092 um2 (3118.56 x 1247.40 um)
   * - Cells synthesized / placed
     - 13,788 / 17,543
     - 12,546 / 19,546
   * - Utilization, routed
     - 56.9%
     - 86.6% of the rows
   * - Timing exceptions / endpoints they cover
     - 10 / 986
     - 12 / 72
   * - Mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 16 of 20
   * - The same, by the bench alone
     - 29 of 30 / 15 of 20
     - 28 of 30 / 10 of 20
   * - Coverage, lines / branches
     - 100% / 98.9%
     - 99.6% / 98.9%

The mutant and coverage figures count the clock gate check, which the
sign-off configurations run as an extra bench. The sign-off command also
gives the bench's own figures, which bind at a release run of the command
(``--release``). There the top's control figure, 10 of 20, is under the bar
of 14, so such a run would fail (``runs/mutants.rst``). The worst data
transitions sit on the ``scan_mode`` nets into the clock gates' test
enables, which the flow repairs with their case analysis lifted.

Survivors of the release run: at the top ``tcs_buffer.sv:169`` (the read
register never reset), ``tcs_buffer.sv:45`` three times (read tag, write
index and read entry loaded at the wrong edges) and ``tcs_link_input.sv:78``
(the bunch register loaded on ``~phase_1``); in the partition
``tcs_selector.sv:109`` (the packed error never reset), ``tcs_buffer.sv:198``
(the cutoff table loaded in every cycle), ``tcs_selector.sv:69`` (the error
flag stuck at 0, which only the probe build's parity run sees) and
``tcs_buffer.sv:63`` (the write tag loaded on ``~phase_2``). None lies in a
clock gate or its enable.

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
    check-idle-power: PASS
    check-idle-power-selftest: PASS, the check measured and failed tests/cases/datapath_gate_open.tcl
    check-flat-timing: PASS, setup and hold met in both modes at both corners
    check-flat-timing-selftest: PASS, the check failed setup on tests/cases/flat_timing_tight_clock.sdc
    check-clock-tree: PASS, every clock pin clocked at both levels and corners
    check-clock-tree-selftest: PASS, the check failed on tests/cases/clock_pin_open.tcl
    check-channels: PASS, partitions in a row with links south, channels at most 30 um
    check-channels-selftest: PASS, the check failed on tests/cases/partition_moved.tcl
    idle-power: PASS, idle power is 3.43% of full load, limit 15% (final netlist, extracted parasitics on 87431 of 88983 drivers)
    flat-timing: PASS func slow, setup 0.897 ns, hold 0.269 ns
    flat-timing: PASS func fast, setup 2.755 ns, hold 0.068 ns
    clock-tree: tcs_top slow core_clk, 8626 sinks, insertion 2.327 to 2.796 ns, skew 0.469 ns
    clock-tree: tcs_partition slow core_clk, 1622 sinks, insertion 1.311 to 1.574 ns, skew 0.263 ns
    FIGURE histogram_to_cutoff_cycles 6

The floorplan and scan target check ran in the same call, before the
sign-off runs, at both levels, and every item passed, among them::

    pass die as in the settings             0.00 0.00 749.28 1016.82, settings 0.00 0.00 749.28 1016.82
    pass floorplan utilization 50 to 54%    51.8% with 1863 flops as scan flops
    pass core as in the settings            0.00 3.78 3118.56 1243.62, settings 0.00 3.78 3118.56 1243.62

and its selftests failed 13 items on the partition's bad cases and both
outline items on the top's.

The clock trees spread more than in 1.0 (skew 0.469 ns over the flat top
and 0.263 ns in a partition, against 0.341 and 0.144 ns), because the branches
behind the new gates are balanced against the datapath branch only
coarsely. No limit is set on skew, and hold is met at every corner.

Hand-off set
------------

::

    handoff-gds: PASS, tcs_top with 4 partitions and 12 SRAMs, 210824 instances in each partition, 208 cells
    handoff-lef: PASS, 3118.56 by 1247.4 um as the DEF's die, 789 signal pins as placed in the DEF, VDD and VSS with 75 and 78 shapes on TopMetal2, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    handoff-manifest: 17 files in build/handoff/MANIFEST, commit 05ea3d2021a1, not clean, 3 files changed or untracked
    handoff-check: PASS, every port present and within the bounds
    handoff-check: PASS shift mode, every port present and within the bounds
    handoff-check-selftest: PASS, the check failed on tests/cases/handoff_port_removed.py in both modes and on tests/cases/handoff_shift_on_functional.py
    handoff-views-selftest: PASS, the abstract and GDS checks failed on tests/cases/handoff_lef_broken.py and tests/cases/handoff_gds_sram_empty.py

Lines of the shift-mode comparison (``build/handoff_check/report_shift.txt``),
views against the flat design of both routed netlists::

    check  corner group            ports     flat     view  view - flat     allowed         result
    setup  slow   core_rst_n           1   20.594   20.692  +0.098 +0.098   -0.250 +0.250   pass
    setup  slow   ring_out             1   17.985   17.984  -0.001 -0.001   -0.250 +0.250   pass
    setup  slow   ring_update          1   27.252   29.671  +2.419 +2.419                   bound by set_max_delay, not compared
    hold   fast   core_rst_n           1    0.292    0.294  +0.001 +0.001   -0.050 +0.050   pass
    hold   fast   lane_data          224    0.005    0.005  -0.001 +0.001   -0.050 +0.050   pass
    hold   fast   scan_out            20    0.199    0.200  -0.002 +0.038   -0.050 +0.050   pass

A shift view built on the functional partition views read 2.90 ns too much
recovery slack on ``core_rst_n`` and failed, as the selftest requires.

The manifest calls the tree not clean because ``--record`` had rewritten
``runs/signoff.csv``, and the two layout pictures of ``doc/`` had been
rewritten in the same clone by ``make doc-pictures`` during the run, for the
documents. No other file differed from the commit.
