Routing and sign-off runs
=========================

The clock tree, routing and finishing stages (commit e6d3f38) were first run
on the RTL of commit 9f61081, before the clock-gate change below. Both levels
routed with no overflow and no router violation, and the sign-off command's
layout, timing and deck checks passed on the partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router violations
   * - partition
     - clock tree
     - +0.881
     - +0.100
     -
     -
   * - partition
     - global route
     - +0.735
     - +0.077
     - 0
     -
   * - partition
     - detailed route, extracted
     - +0.810 slow
     - +0.076 fast
     - 0
     - 0
   * - top
     - clock tree
     - +1.690
     - +0.101
     -
     -
   * - top
     - global route
     - +1.209
     - +0.080
     - 0
     -
   * - top
     - detailed route, extracted
     - +1.150 slow
     - +0.108 fast
     - 0
     - 0

The whole sign-off run of the partition on that layout gave these figures
(``signoff run signoff/tcs_partition.toml``)::

    setup_slack_func_slow_1p08V_125C_ns   0.790
    hold_slack_func_fast_1p32V_m40C_ns    0.091
    hold_slack_shift_fast_1p32V_m40C_ns   0.025
    clock_skew_ns 0.100   port_skew_ns 0.059   clock_slew_ps 101.5
    router_violations 0   drc_violations 0
    power_mw 5.65 (clock 0.93, macros 0.38)   ir_drop_pct 0.009
    utilisation_pct 55.6   placed_cells 19,175

Every check passed except two. gatesim failed from random start states, and
record had no row yet. The other failing items were pending rows under which
nothing failed any more.

Gate-level simulation from random starts
----------------------------------------

Seeds 2 and 3 failed every run from the first ring edge on::

    BENCH FAIL 28500: ring_out 1, expected 0

The RTL fails the same way in Verilator with ``+verilator+rand+reset+2``. A
reset synchronizer that powers up with its output already low gives the
registers behind it no reset edge, and the ring's shift stages, behind a
closed clock gate, never see a clock edge either. They keep their power-up
values through the whole reset. Commit 1633092 opens every clock gate while
its domain's reset is asserted, so each register sees a clock edge with its
reset low. All twelve runs then pass from seeds 1 to 3 and from all ones.

Routing after the change
------------------------

With the new netlist the partition's global route ended with one overflowing
gcell, one vertical track over (capacity 10, usage 11) at 403 um, 130 um,
among the router's multiplexers near the south edge. The flow stops before
detailed routing on any overflow, so the layout stopped there from commit
1633092 to 32d254e.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflowing gcells
     - Setup WNS at global route (ns)
   * - none (commit 1633092)
     - 1
     - +0.422
   * - Metal2 reserve 0.25 instead of 0.3
     - 1
     - +0.746
   * - placement density target 0.58 instead of 0.62
     - 2
     - +0.709
   * - 200 rip-up rounds of the global router instead of 50 (scratch run)
     - 1
     - +0.422

None of these cleared the overflow. The first two were taken back (commit
32d254e) and the third was never committed. A scratch run of the routing
stage with its overflow check lifted, outside the flow, finished detailed
routing of that layout with no router violation, setup +0.483 ns and hold
+0.085 ns, so the one track was within what the detailed router resolves,
but the flow's rule stood.

The cause was the via stacks from the Metal1 rails to the 4 um TopMetal1
straps, which took about a third of the vertical Metal2 and Metal4 tracks
under every strap. Commits 41a1691 (partition) and 6d67840 (top) limit each
stack to two via columns.

.. list-table::
   :header-rows: 1

   * - Commit
     - Level
     - Overflow at global route
     - Setup WNS, final (ns)
     - Hold WNS, final fast (ns)
     - Router violations
   * - 41a1691, partition grid with two via columns
     - partition
     - 0
     - +0.794
     - +0.071
     - 0
   * - 41a1691, top grid unchanged
     - top
     - 176 (152 horizontal on Metal3 at the strip's bottom)
     -
     -
     -
   * - top grid with two via columns (scratch run)
     - top
     - 1 (29 tracks offered, 30 wanted)
     -
     -
     -
   * - 6d67840, and no Metal3 reserve at the top
     - top
     - 0
     - +0.697
     - +0.120
     - 0

The whole sign-off run of the partition on the layout of commit 6d67840
passed every check, gate-level simulation from random starts included::

    setup_slack_func_slow_1p08V_125C_ns   0.807
    hold_slack_func_fast_1p32V_m40C_ns    0.069
    hold_slack_ns (shift, fast)           0.027
    clock_skew_ns 0.130   router_violations 0   drc_violations 0
    power_mw 5.71   ir_drop_pct 0.030   utilisation_pct 55.7

The only item left was record, since runs/signoff.csv had no row yet. The
top's timing, clock, electrical, routing, antenna, placement, macro, grid,
corner and parasitic checks passed on its layout of the same commit, with
setup +0.417 ns at the slow corner, hold +0.145 ns in functional mode and
+0.018 ns in shift mode at the fast corner, and clock skew 0.215 ns.

The partition's whole run was then repeated with ``--record`` on the same
layout, in a clean clone of commit db92099, which wrote ``runs/signoff.csv``.
Its verdict::

    PASS  slack 42 of 42   clocks 16 of 16   electrical 19 of 19
    PASS  gatesim 24 of 24   equiv 6 of 6   rtl 7 of 7   crossings 5 of 5
    PASS  drc 3 of 3   lvs 10 of 10   ir 2 of 2   power 4 of 4
    PASS  bench 16 of 16   coverage 3 of 3   mutants 2 of 2
    SIGNOFF PASS tcs_partition: 27 passed; not applicable: lock, frozen,
    rebuilt, levels, goals, faults, record

The lock check was not applicable there only because the clone had no locked
limits beside it. In the project's own checkout ``signoff lock`` passes.

Idle power
----------

The project's own check (``make check-idle-power POWER_STAGE=final``)
simulated the workload on the layout netlists of both levels and read the
power of the idle window (datapath off over the ring, idle link words, clocks
running) and of the full-load window at the typical corner, without the
SRAMs. On the same routed layouts as above:

.. list-table::
   :header-rows: 1

   * - Netlists
     - Idle (mW)
     - Full load (mW)
     - Ratio
   * - placed, no clock tree (estimate)
     - 1.659
     - 33.594
     - 4.94%
   * - clock tree, no wire parasitics (estimate)
     - 2.134
     - 69.530
     - 3.07%
   * - routed, extracted
     - 3.708
     - 84.938
     - 4.37%

Every pin was annotated from the simulation. Of the idle 3.7 mW the four
partitions draw 0.62 mW, and the top about 3.1 mW, of which its 2,464
repair buffers take 0.92 mW. The check failed, as it must, on a copy with the
datapath gates' test enable tied high (70.4% on the routed netlists).
Glitches, other corners and nets driven straight from a port are left out.

Top level on the same layouts
-----------------------------

The sign-off command's timing, clock, electrical, routing, antenna,
placement, macro and grid checks passed on the routed top: setup +0.908 ns,
hold +0.129 ns (func, fast) and +0.094 ns (shift, fast), clock skew 0.120 ns,
clock latency 2.94 ns, port skew 0.080 ns, 20,541 cells. Its whole run did not
finish in this session. What it had shown by then:

* DRC: 12,288 ``metal1_pin_Offgrid`` markers. They all come from one Metal1
  pin shape of the kit's cell ``RM_IHPSG13_1P_BLDRV``, 1 nm off the 5 nm grid,
  which each SRAM places 256 times, with four off-grid corners each (1,024
  markers a macro, 12 macros). The partition's run treats the SRAM as a black
  box. The top treats the partition as one only when a partition run with
  passing DRC and LVS on the same GDS stands beside it, and the partition run
  of that day was on another layout, so the SRAMs were checked. A later top
  run with the partition's passing run beside it gave 0 markers.
* crossings: ``core_rst_n reaches u_partition_N.core_rst_n, which is no
  flip-flop``. The top's crossing entries must cover the partitions' reset
  pins.

A scratch flat timing run of the routed top with the partitions' netlists and
parasitics, outside the flow, gave setup +0.810 ns at the slow corner and
hold -0.010 ns at the fast corner from ``crossing_strobe`` into
``u_crossing.strobe_sampled``. The hierarchical run has +0.129 ns on the same
path, because its mean clock arrival leaves out the partitions' registers.
Shift-mode hold in the partition is only +0.025 ns, since the flow repairs
against the functional SDC alone.
