Release 1.0
===========

Release 1.0 is commit ec5699f. Its release run followed the README as a new
user would: a clean clone of the repository, a new home folder, and::

    make signoff SIGNOFF_OPTIONS=--record

The call rebuilt the SRAM release, both levels from RTL through the ECO stage
to GDS and the partition's views, ran the sign-off command on each level,
then the project's own simulation and layout checks, and built and checked
the hand-off set. It started at 10:11 UTC on 20 December 2026, took 69 minutes
on eight threads, and ended with exit status 0.

Verdicts
--------

::

    SIGNOFF PASS tcs_partition: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS tcs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

In a clean clone the sign-off command finds no lock to compare, so ``signoff
lock`` was run in the working checkout of the same commit and printed ``LOCK
PASS``. With ``--record`` the run rewrites ``runs/signoff.csv`` instead of
comparing with it, and the file from the run is committed. The goals passed
at both levels::

    tcs_partition  die_area_um2                  7.9245e+05 (at most 7.93e+05)
    tcs_top        bench_throughput              64 (at least 64)
    tcs_top        bench_latency_min_crossings   9 (at least 9)
    tcs_top        bench_latency_max_crossings   9 (at most 9)
    tcs_top        die_area_um2                  4.0328e+06 (at most 4.033e+06)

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
     - +1.070 / +2.029 / +2.580
     - +0.673 / +2.194 / +2.700
   * - Hold, func, slow / typical / fast
     - +0.384 / +0.245 / +0.153
     - +0.431 / +0.238 / +0.120
   * - Setup, shift, slow / typical / fast
     - +8.579 / +9.021 / +9.274
     - +18.350 / +18.883 / +19.186
   * - Hold, shift, slow / typical / fast
     - +0.384 / +0.245 / +0.153
     - +0.431 / +0.238 / +0.120
   * - Power, full-load stretch, typical corner
     - 21.96 mW
     - 110.80 mW, partitions included
   * - Static drop VDD / VSS (``ir_drop_pct`` is the larger)
     - 0.082% / 0.153%
     - 0.312% / 0.306%
   * - Die area
     - 792,450 um2 (765.12 x 1035.72 um)
     - 4,032,758 um2 (3175.20 x 1270.08 um)
   * - Cells synthesized / placed
     - 15,888 / 19,305
     - 15,550 / 20,277
   * - Utilization, routed
     - 55.9%
     - 86.4% of the rows
   * - Timing exceptions / endpoints they cover
     - 10 / 986
     - 12 / 72
   * - Mutants, all / control
     - 30 of 30 / 18 of 20
     - 28 of 30 / 16 of 20
   * - Coverage, lines / branches
     - 100% / 98.0%
     - 99.6% / 98.5%

The sign-off command records only its main figures in ``runs/signoff.csv``,
so the drop and the per-corner slacks above are taken from ``report.json``.
The timing, IR drop and latency records give the paths, feed points and
frame counts behind them.

Own checks
----------

Each check and its failing case ran on the same build::

    check-reset-x: PASS
    check-reset-x-selftest: PASS, the check failed on tests/cases/lane_strobe_no_reset.patch
    check-cutoff-latency: PASS
    check-cutoff-latency-selftest: PASS, the check measured and failed tests/cases/cutoff_entry_late.patch
    check-probes: PASS
    check-probes-selftest: PASS, +test=parity failed on tests/cases/parity_error_dropped.patch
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
    idle-power: PASS, idle power is 5.11% of full load, limit 15% (final netlist, extracted parasitics on 95216 of 96768 drivers)
    FIGURE histogram_to_cutoff_cycles 6

The floorplan and scan target check, which CI runs on the placed partition,
was run on the same build's placed layouts of both levels afterwards, with
``make check_floorplan check_floorplan_selftest LEVEL=...``. Every item
passed, among them::

    pass die as in the settings             0.00 0.00 765.12 1035.72, settings 0.00 0.00 765.12 1035.72
    pass floorplan utilization 50 to 54%    51.9% with 1863 flops as scan flops
    pass core as in the settings            0.00 3.78 3175.20 1266.30, settings 0.00 3.78 3175.20 1266.30

and its selftests failed 13 items on the partition's bad cases and both
outline items on the top's.

Hand-off set
------------

::

    handoff-gds: PASS, tcs_top with 4 partitions and 12 SRAMs, 229915 instances in each partition, 207 cells
    handoff-lef: PASS, 3175.2 by 1270.08 um as the DEF's die, 789 signal pins as placed in the DEF, VDD and VSS with 78 and 78 shapes on TopMetal2, obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    handoff-manifest: 15 files in build/handoff/MANIFEST, commit ec5699f88406, not clean, 1 files changed or untracked
    handoff-check: PASS, every port present and within the bounds
    handoff-check-selftest: PASS, the check failed on tests/cases/handoff_port_removed.py
    handoff-views-selftest: PASS, the abstract and GDS checks failed on tests/cases/handoff_lef_broken.py and tests/cases/handoff_gds_sram_empty.py

The integration check loaded the views as a chip would and compared each
port group's slack with the routed top's (lines from
``build/handoff_check/report.txt``)::

    abstract       build/handoff/tcs_top.lef
    timing views   build/handoff/tcs_top_slow.lib (setup), build/handoff/tcs_top_fast.lib (hold)
    constraints    build/handoff/tcs_top.func.sdc
    routed top     build/tcs_top/final/final.odb, build/handoff/tcs_top_slow.spef and _fast.spef, constraints/tcs_top.func.sdc

    check  corner group            ports   routed     view  view - routed   allowed         result
    setup  slow   link_data          512    2.649    2.650  +0.001 +0.001   -0.250 +0.250   pass
    setup  slow   lane_data          224    1.226    1.018  -0.257 -0.207   -0.534 +0.250   pass
    setup  slow   scan_out            20    1.700    1.627  -0.330 -0.069   -0.534 +0.250   pass
    setup  slow   ring_update          1    6.698    8.784  +2.087 +2.087                   bound by set_max_delay, not compared
    hold   fast   lane_data          224    0.180    0.079  -0.127 -0.101   -0.190 +0.050   pass
    hold   fast   scan_in             20    0.228    0.222  -0.006 +0.038   -0.050 +0.050   pass

Inputs agree within 9 ps at setup and hold, apart from ``scan_in``, whose
0.28 pF port wires the view lumps into one load. Outputs read up to 0.33 ns
less setup and 0.13 ns less hold slack through the views, because a plain
output delay gets no common clock path credit. The raw resets and
``ring_update`` were listed but not compared, since a Liberty arc cannot
leave out the capture clock's latency as their bound does. Shift mode and the
typical view were not compared.

The manifest calls the tree not clean because ``--record`` had rewritten
``runs/signoff.csv`` by then; no other file differed from the commit.

Run of the tag
--------------

The tag ``v1.0`` (commit b7bdefc) adds to ec5699f only this record, the other
records and documents, and ``runs/signoff.csv`` from the run above. A second
run in a clean clone of the tag, again with a new home folder and ``make
signoff SIGNOFF_OPTIONS=--record``, took 80 minutes beside a CI run and
ended with exit status 0. Both levels gave SIGNOFF PASS with the same
numbers of checks, all 114 figures of each level's ``report.json`` equal to
the run above, and ``runs/signoff.csv`` unchanged. Every own check and the
hand-off checks printed the same lines, the floorplan and scan target check
passed at both levels, and the manifest called the tree clean. The GDS and
SPEF files differ from the first run's only in the dates in their headers.
