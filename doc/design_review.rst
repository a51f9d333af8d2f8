Design review
=============

The plan was reviewed before design work started, against the requirements
alone, by working concrete cases through it: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Each fault below came with a failing case.
The specification carries every fix marked as made. The last column names the
testbench run (``+test=NAME``) or the layout run that covers the finding. A
run record in the runs folder gives the outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - After a core reset the datapath enable is 0 and each partition's only
       gate closes, taking the held registers and the update synchronizer
       with it, so a ring update can never wake the block.
     - serious
     - Made. Three gated branches and a free one at each level. The held
       registers have their own gate, opened by the load flag, and the
       synchronizers, reset synchronizers, crossing control and gate enables
       are on the free branch.
     - ``+test=core_reset``
   * - Separate ``ring_update`` synchronizers let partition 0 switch at
       crossing M and partition 1 at M+1. A calibrator switches constants
       halfway through a four-cycle crossing, and a lane count cut from 7 to
       4 sends cells chosen for 14 places on 4 lanes.
     - serious
     - Made. One synchronizer in crossing control, a load flag carried with
       ``crossing_start``, each unit loading between its last use for crossing
       M and its first use for M+1, and the lane count carried with each
       crossing to the frame unit.
     - ``+test=ring_update``
   * - Disabling stops the lane registers with ``lane_strobe`` high, and
       enabling sends frames from stale buffer words and cutoffs.
     - serious
     - Made. Zeros and no strobe from the next lane load, the gates closing
       one crossing later, valid bits cleared while disabled, and no strobe
       until the first crossing taken reaches the lanes.
     - ``+test=enable``
   * - With one strobe missing, six cutoffs wait in a five-deep queue when
       crossing N is read, one is lost, and later frames take a neighbour's
       cutoff until reset.
     - serious
     - Made. An eight-entry cutoff table at the crossing index modulo 8, with
       a valid bit, and an empty flagged frame when an entry is missing.
     - ``+test=mixed`` (gaps between strobes)
   * - With buffer words at the crossing number modulo 64, a counter reset
       after crossing 3563 makes the next reads take words 44 crossings old.
     - serious
     - Made. Buffer address, tag and cutoff table follow a free-running
       crossing index that only a core reset clears. The crossing number only
       labels the header.
     - ``+test=counter_reset``
   * - With ``crossing_start`` two cycles after the strobe and the read in
       N+7, the pack ends at the lane load, and the write and the read both
       need the first cycle of a single-port macro.
     - serious
     - Made. ``crossing_start`` one register after the strobe, the write in
       the third cycle of the next crossing, the read in the second cycle of
       N+6, pack in N+7, merges in N+8 and lanes at the edge after strobe N+9
       is accepted. The specification proves each step for any mix of
       lengths.
     - Specification, section Why the phases hold; ``+test=mixed``,
       ``+test=workload``
   * - At cutoff 0 a selector that takes the first ``R_p`` cells of the bin
       packs zero-code cells. With three candidates and B = 14 the real cells
       are lost.
     - serious
     - Made. The selector uses the histogram's candidate test, so a zero code
       is never packed.
     - ``+test=sparse``
   * - A workload with a strobe every third cycle never gives four-cycle
       crossings, a deep cutoff table or cutoff 0, so the latency figure rests
       on one pattern.
     - serious
     - Made. The workload adds a stretch of the real pattern (17 four-cycle
       crossings in every 40) and measures every frame. Other runs cover the
       rest.
     - ``+test=workload``, ``+test=mixed``, ``+test=sparse``,
       ``+test=buffer_fill``
   * - Three macro columns side by side with pins towards the logic leave
       eight of twelve macros facing another macro's back across 12 um, which
       holds 53 tracks for 138 nets and no rows.
     - serious
     - Made. Column A facing inwards at the outer edge, a channel of at least
       50 um with rows, column B facing A and column C back to back with B.
     - Partition floorplan and first global route
   * - The cell limits (34,000 and 32,000, with 1.5 times allowed) admit three
       times each level's estimate.
     - serious
     - None. The limit is a ceiling for synthesis settings. The area is held
       by the floorplan's utilization and the die, and the measured count is
       reported against the estimate.
     - First synthesis, in the README's table
   * - A flipped bit can move a cell into a higher bin, so a partition packs
       more cells than it has places.
     - minor
     - Made. A cell whose parity fails is never packed, and the header's
       buffer error bit is set.
     - ``+test=parity`` in the probe build of the bench, which flips
       stored bits in the macro model (``make check-probes``)
   * - ``ring_rst_n`` just after an update lets held registers copy clearing
       shift stages.
     - minor
     - Made. The core domain drops a pending load when it sees the ring
       reset, and an issued load holds off the clear (second review below).
     - ``+test=ring_reset``, ``+test=load_reset``
   * - Lane count 0 gives a negative budget.
     - minor
     - Made. 0 is read as 1.
     - ``+test=lanes``
   * - Shift stages and reset synchronizers hold scan data when ``scan_mode``
       falls.
     - minor
     - Made. Both resets are asserted while ``scan_mode`` falls, and the ring
       is loaded in full before the next update.
     - Scan shift simulation
   * - A bit-by-bit vote of four headers gives, on a 2:2 tie in every bit, a
       value that no link sent.
     - minor
     - Made. A word vote needing three of four links, and three of four
       partitions at the top.
     - ``+test=ties``
   * - The first cycle of crossing N+9 is not reachable, because the top sees
       strobe N+9 only in that cycle.
     - minor
     - Made. The lanes load at the edge after strobe N+9 is accepted.
     - Every run checks the lane timing.
   * - Metal5 straps run along the turned macros' Metal4 supply bars, since
       both are horizontal.
     - minor
     - Made. Metal5 straps drawn exactly over the bars from each macro's
       origin, joined to TopMetal1.
     - Partition power grid
   * - No rows are left for the top's link port buffers.
     - minor
     - Made. A south margin of about 25 um with rows.
     - Top floorplan
   * - The top's ``ring_*`` port budget also matches ``ring_clk`` and
       ``ring_rst_n``.
     - minor
     - None. A clock source and a port without an input delay (the
       asynchronous reset) are not held to port budgets.
     - Top constraints, early sign-off
   * - A grid fed over all its top straps shows little drop, so the IR split
       passes by construction.
     - minor
     - Made. The top's IR sources are the ends of its TopMetal2 straps on the
       west and east edges, where chip integration feeds the block.
     - Top IR analysis

Second review
-------------

A second reading of the plan against the requirements worked six more cases
through it. The specification had already moved away from the plan on four of
them. The other two changed the design.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - If word N is written only in crossing N+2 from one write-data
       register, a crossing N+1 longer than about five cycles lets word N+1
       overwrite word N before its write.
     - serious
     - Already handled. Word N is written in the third cycle of crossing N+1
       and replaced only at ``t(N+1) + 5``, whatever the length of N+1.
     - ``+test=gap``; specification, section Why the phases hold
   * - A ring reset in the middle of a load clears the shift stages while
       some units still copy them, so a crossing runs on a mixture of old
       settings, new settings and zeros.
     - serious
     - Made. ``load_active`` holds off the clear of the stages from the
       load request until the last copy, and a four-edge wait before a load
       is issued lets the core domain see a reset that came earlier and drop
       the load. ``ring_out`` falls at once, and the ring reset must last
       150 ns.
     - ``+test=load_reset``
   * - Loads that ride with the crossing's data through the datapath stall
       when its clock is stopped, so one update cannot wake the block, and a
       disabling load never completes and keeps the held gate open.
     - serious
     - Already handled. The load flag's delays run on the free branch, the
       held copies have their own gate opened for one cycle per load, and the
       datapath gate opens from the new enable.
     - ``+test=load_idle``, whose gate part runs in the probe build,
       ``+test=enable``, ``+test=core_reset``
   * - With the strobes stopped, a load waits for the next strobe, so no
       wait in ring cycles protects it and the user cannot tell when to shift
       again.
     - serious
     - Made. A request that finds no strobe in eight edges loads without
       one, when no earlier crossing still reads the configuration. Every
       load is then done within 18 core cycles of the update.
     - ``+test=load_gap``
   * - The plan votes the bunch counter by word in one place and bit by bit
       in another. Headers 0000, 0001, 0010 and 0100 fail the word vote and
       pass the bit vote.
     - minor
     - Already handled. The specification votes by word, three of four, at
       both levels.
     - ``+test=vote``
   * - After a parity error the header count given by the selection formula
       exceeds the cells sent, and it is open whether a failed cell uses up
       tie allowance.
     - minor
     - Already handled for the count, which counts the cells sent. Settled
       for the allowance: a failed cell uses none of it.
     - ``+test=parity`` in the probe build (``make check-probes``)

Release 1.1 review
------------------

The plan for release 1.1, clock gates for the register groups that load once
per crossing, was worked through the cases below before and while it was
built. Each row names the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A new gate that leaves ``~rst_n`` out of its enable passes every bench
       run, because its registers have an asynchronous reset. A core reset
       that is low from power-up then leaves them at their power-up values
       until the first load, which the lane register would show at the
       lanes from a random start.
     - serious
     - Made. Every new gate is open while its level's synchronized core reset
       is asserted, as every 1.0 gate is. The gate check requires every gate
       to pass every edge while the core reset is asserted.
     - ``make check-gates``, ``make check-reset-x``
   * - A gate whose test enable is not ``scan_mode`` passes every bench run,
       because the bench never raises ``scan_mode``, and its flops would then
       not shift.
     - serious
     - Made. Every gate is a ``tcs_clock_gate`` with ``scan_mode`` on its test
       enable. A second copy of ``tcs_top`` in the gate check raises
       ``scan_mode`` and requires all 73 gates to pass every edge, and the
       scan shift simulation runs through all 20 chains of the routed
       netlists.
     - ``make check-gates``, ``make check-scan``
   * - A group behind a new gate must still clear its valid bits while the
       clocks run, close one crossing after the enable falls, and load the
       first crossing after an enable at the edge it did in 1.0.
     - serious
     - Made. The valid bits stay on the datapath branch, every new gate sits
       behind its level's datapath gate, and each enable is the strobe that
       loaded the group in 1.0. The gate check follows every gate edge by
       edge through the enable, reset and load-without-crossing runs.
     - ``make check-gates`` (``+test=enable``,
       ``+test=core_reset,load_idle``, ``+test=ring_update,load_gap``),
       the bench
   * - A gate held open, or a register that reloads the value it holds, only
       costs power, and the bench at the ports cannot see it. The sign-off
       draw of the top left three such mutants alive.
     - moderate
     - None in the design. The gate check counts each gate's edges per taken
       crossing and fails an enable that is high without its load. It runs
       in the sign-off mutant and coverage checks as an extra bench.
     - ``make check-gates-selftest`` (``tests/cases/gate_pack_open.patch``),
       ``runs/mutants.rst``
   * - With only the datapath gate held open, idle power no longer rises,
       because the new gates behind it stay closed, so the idle check's
       failing case would pass.
     - moderate
     - Made in the check. The failing case opens every datapath-side gate,
       12 in the partition and 15 at the top, and fails on any other count.
     - ``make check-idle-power-selftest``
   * - Before the clock tree a gated net's slew caps its toggle rate, and
       without wire parasitics the clock wires are missing, so placement and
       clock-tree power figures can move the wrong way.
     - moderate
     - Made. Each step was judged on routed, extracted layouts with the
       sign-off power check, against release 1.0 measured the same way.
     - ``runs/power-1.1.rst``
   * - Gating removes the load multiplexers, so the partition's floorplan
       utilization on the 1.0 outline falls, and it fell to 49.8%, under its
       band of 50 to 54%.
     - serious
     - Made. No logic was kept or added to hold it. The outline of both
       levels was derived anew at 52% from the gated netlist (51.8%).
     - ``make check_floorplan`` at both levels, run by ``make signoff``
   * - The top's timing views are written in functional mode only, so chip
       integration can't time scan shift. With ``scan_mode`` high the resets
       reach every partition register, and those recovery and removal arcs
       are missing from the functional partition views.
     - moderate
     - Made. The partition and the top write shift-mode views at slow and
       fast, the top's on the partition's own, and the top's layout times
       shift mode on them too. The integration check compares the top's
       shift views with a flat timing of both routed netlists.
     - ``make handoff-check``, failing case
       ``tests/cases/handoff_shift_on_functional.py``


Release 1.2 review
------------------

The plan for release 1.2, spare-cell clusters at both levels and a scripted
metal-only change path tried on a change that keeps function, with the RTL,
the bench and every limit of 1.1 unchanged, was read before it was built
against ordinary operation, limits, mode changes and the budgets. The first
four rows are the findings of the release 1.1 review that this release
fixes; the rest are the findings on the 1.2 plan. Each row names the check
or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Neither level has a spare cell, so a logic or timing fix found after
       the base layers are made needs a full respin.
     - serious
     - Made. Spare clusters at both levels and a scripted metal-only change
       stage, tried at each level (specification, Spare cells).
     - ``make check-spares``, ``make metal-eco-signoff`` at both levels,
       ``runs/release-1.2.rst``
   * - The top's worst clock transition was taken from the flow's final
       report, 0.250 ns against 0.25 ns. Timed on sign-off's parasitics it
       is 0.283 ns, over the limit, and sign-off's slew report holds clock
       pins to the data limit only.
     - serious
     - Made. The repair margin is derived from the two extractions (15%),
       the top's tree bounds its wires to 400 um, and the worst clock and
       data transitions of each level are judged on sign-off's parasitics.
     - ``make check-transitions`` and its failing case,
       ``runs/timing-1.1.rst``, ``runs/timing-1.2.rst``
   * - One timing record held both releases, titled for 1.0.
     - minor
     - Made. One record per release, titled by its release and commit.
     - ``runs/timing-1.0.rst``, ``runs/timing-1.1.rst``,
       ``runs/timing-1.2.rst``
   * - No release run of the sign-off command was recorded.
     - moderate
     - Made. A release run of each level on the 1.2 build is recorded with
       every failing item.
     - ``runs/release-1.2.rst``
   * - Spares made dont_touch at global placement stop the clock tree
       builder (a dont_touch spare flop); the clock gate mover finds no
       loads on a spare gate; the stitcher's clock-root trace meets a tie
       cell on a spare flop's clock pin.
     - serious
     - Made. The spares are added after stitching, the spare flops become
       dont_touch only after the tree is built, and the gate mover, the
       stitcher and the stage checks skip the ``spare_`` prefix.
     - The 1.2 layout of both levels end to end, ``runs/release-1.2.rst``
   * - The spare flop is the design's scan flop, so the floorplan and scan
       check counts it as a flop missing from the chains, and the clock
       tree check reports its tied clock pin as a register without a clock.
     - moderate
     - Made. The specification defines spares by their prefix; both checks
       exclude exactly those, count them apart, and fail a spare in a chain
       or on a clock and a real flop out of a chain or without a clock.
     - ``make check_floorplan_selftest``, ``make check-clock-tree-selftest``
   * - No cluster reaches the read registers between SRAM columns A and B:
       the 50.84 um channel lies about 225 um from the east field and up
       to 780 um from the band below, and its rows carry the SRAM pins and
       the write data's hold cells.
     - moderate
     - Made. The channel gets its own column of four one-flop clusters,
       sized against its measured row use (59% in 1.1, 3.3 points more), and
       the specification states the longer reach for a change of more than
       four registers there.
     - ``make check-spares`` (reach per region)
   * - An outline fallback for the spares breaks the die-area goals, and
       the floorplan check reads the floorplan before spares exist.
     - serious
     - Made. A hard budget of 12,000 um2 per partition (11,960.5 used,
       53.4%), no outline fallback, the top's spares in its existing rows,
       and the floorplan check counts the spare area.
     - ``make check_floorplan`` on the 1.2 layout and its failing case
   * - The release bars can't be met with the bench locked: at a release
       run only the bench counts, and it catches 10 of 20 control mutants at
       the top against a bar of 14.
     - moderate
     - None in the design: the survivors are power-only gate enables and
       registers whose copies change only at a crossing start, and the bench
       stays locked while the workload carries the power goals. The release
       bars are not claimed; the release run of each level is recorded with
       every failing item and its reason.
     - ``signoff run --release`` of both levels, ``runs/release-1.2.rst``

Release 1.3 review
------------------

The plan for release 1.3 makes the first functional change on the 1.2 base:
the crossing number wraps from 3563 to 0 (``doc/interface.rst``, Crossing
number). It is built as the requirements ask for a change made as an ECO.
The 1.2 RTL, constraints and layout scripts stay as they are, the RTL and
bench changes are patches in ``eco/`` that make applies to a copy, a
metal-only change file wires the wrap from spare gates, and the changed top
has its own sign-off configuration (``signoff/tcs_top_wrap.toml``) with a
frozen check and goals of its own. The plan was read before it was built,
against ordinary operation, limits, mode changes and the budgets. The first
three rows are the findings of the release 1.2 review that this release
fixes; the rest are the findings on the 1.3 plan.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The bench no longer needs to be locked, but the top's control-mutant
       bar stays at 12 of 20 against 14, and neither an extra bench nor the
       clock gate check counts at a release run.
     - moderate
     - Each of the eight survivors was traced through the RTL and built as
       a mutant of its own against all twelve runs. None shows at a port:
       four change only registers whose loads read them a cycle or more
       after they settle, and four change only clock gate enables or a
       second ring copy of equal data. The reasons are in
       ``runs/release-1.3.rst``. The release bars are claimed only if the
       release runs pass.
     - ``signoff run --release`` of ``tcs_partition`` and of the changed
       top, ``runs/release-1.3.rst``
   * - After a change, the spare check can't tell used spares from faults,
       and no figure says how many spares are left or how far the next
       complete cluster is.
     - moderate
     - Made, as in the last row.
     - ``make check-spares-change``
   * - The timing of a change is not recorded apart from its release.
     - minor
     - Made. One record per release, with the changed paths before and
       after the change.
     - ``runs/timing-1.3.rst``
   * - The base comparison by checksum fails on every rebuild, since the
       final GDS carries its write date.
     - serious
     - Made. Digests of each level's DEF without its header and of its GDS
       read cell by cell, layer by layer and shape by shape, recorded from a
       build of 58083d3 (``runs/release-1.2.digests``). ``make signoff``
       fails when the rebuilt base differs.
     - ``make check-base`` and ``make check-base-selftest``
   * - The changed top's equivalence has no resynthesized reference: the
       base's netlist fails on all 12 crossing number registers.
     - serious
     - Made. make synthesizes the patched copy with the unchanged script,
       and the change's configuration points ``files.synth`` at it.
     - ``equiv`` and ``rtl`` of ``signoff/tcs_top_wrap.toml``
   * - One wrap needs about 10,700 cycles at three-cycle crossings, beyond
       the bench's budget, and the ``counter_reset`` cases near the wrap
       pass on 1.2 as well.
     - moderate
     - Made. The wraps run inside the ring-reset run with the data path off
       for the long stretches, and the plain wrap is the case that must fail
       on 1.2. The bench keeps its twelve runs and its budget.
     - ``make check-wrap`` on the changed netlist and
       ``make check-wrap-selftest`` on the 1.2 RTL and netlist
   * - Neither route to the release bars can work with the bench locked.
     - moderate
     - The bench is no longer locked; see the first row.
     - ``signoff run --release``, ``runs/release-1.3.rst``
   * - The spare check can't pass on the changed layout: used spares have
       untied inputs and loaded outputs, and a register near crossing
       control is about 133 um from the next complete cluster.
     - serious
     - Made. The check takes the change file, exempts exactly the pins it
       names and fails any other departure. Mix and reach are judged on the
       base, and the changed layout's spares left and reach to a complete
       cluster are reported.
     - ``make check-spares-change`` and its failing cases

Release 1.4 review
------------------

The plan for release 1.4 adds a second speed grade: the core clock at 160 MHz
(6.25 ns), four core cycles in every crossing, with release 1.3's function in
``rtl/`` and the bench locked, in the outline, pins and TopMetal2 straps of
the 1.2 top. Release 1.3 is built only from its own commit. The plan was read
before it was built, against ordinary operation, limits, mode changes and the
budgets. The 1.3 review raised nothing that blocks, and its open items stay
in the README.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The fixed outline leaves 0.6 points of utilization: a 6.25 ns
       netlist that costs 5% more area puts the partition at 55.0%, outside
       the 50 to 54% band.
     - serious
     - Each timing fix is chosen by its area, and the spares stay at
       11,960.5 um2. The first 6.25 ns synthesis added 2,262 um2 of cells
       over 1.2 and the floorplan stands at 53.7%, so no fix was needed.
     - ``make check_floorplan LEVEL=tcs_partition`` on the first 6.25 ns
       synthesis and in CI
   * - The SRAM read and the selector compete for the one free edge of a
       three-cycle crossing, and taking it twice puts every three-cycle
       crossing at latency 10.
     - serious
     - No path takes the free edge. The partition meets 6.25 ns with the
       1.2 RTL and pipeline, so the phases and the phase proof of the
       specification stand as they are.
     - latency of the locked workload (every frame of the three-cycle
       stretch at 9), in the sign-off bench of both configurations
   * - Two rows of the projected timing table are wrong.
     - moderate
     - The 1.2 layouts were timed by group at 6.25 ns before any change,
       and that table replaces the projections. It also shows that the
       SRAM read, not the selector, is the flat top's worst path.
     - ``make timing-groups``, ``runs/timing-1.4.rst``
   * - The reset budget split fails at the top: a partition share of
       3.5 ns leaves the top 2.75 ns, against the 3.33 ns that its path
       took in 1.0, and the top's SDC allowed a whole cycle.
     - serious
     - Split from the measured figures: 4.5 ns at the top and 1.5 ns in the
       partition, each level bounded by its own share (specification,
       Partition port budgets).
     - both levels' sign-off, ``make check-flat-timing`` and the reset row
       of ``make timing-groups``
   * - Release 1.3's function lives in ``eco/``: against d0a922c's
       ``rtl/`` every 1.4 netlist fails equivalence, ``make eco-source``
       refuses the patched tree, and a 1.3 worktree that sees the lock
       fails it.
     - serious
     - ``rtl/`` and ``tb/`` carry the patches, main drops ``eco/`` and the
       1.x configurations and keeps the 137 MHz limits as locked, and 1.3
       is built from its own commit in a worktree under ``build/``. The
       reference for equivalence is 1.2's RTL with the wrap patch, which
       ``rtl/`` must equal.
     - ``make signoff-1.3`` from a clean clone, ``make check-reference``
       and its failing case

Release 1.5 review
------------------

The plan for release 1.5 puts release 1.4's function, bench and 160 MHz
grade into an outline at least 10% smaller at each level, with the SRAM
columns kept, new pin places on the same edges and a clock of the macros'
own for the SRAM read. It was read before it was built, mainly against the
budgets. Release 1.4 is built from its own commit.

.. list-table::
   :header-rows: 1
   :widths: 30 8 37 25

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - The plan changed a requirement without saying so: at 52% the 1.4
       netlist needs a 765,300 um2 core, more than the whole die goal, and
       the floorplan check fails anything outside 50 to 54%.
     - serious
     - The specification, the README and the integration notes state that
       the compact configurations start at 61.6%, the one requirement the
       derivative changes, with its reason. 1.3 and 1.4 keep 52%. The
       floorplan and channel checks read the band from each
       configuration's settings.
     - ``make check_floorplan_selftest LEVEL=tcs_partition``: the compact
       floorplan fails against 1.4's band
       (``tests/cases/floorplan_release_1_4_band.tcl``) and a grown netlist
       fails the 58 to 64% band (``tests/cases/floorplan_grown.tcl``)
   * - The north-edge data pins don't fit on the east half: four
       ``packed_cells`` pins would land west of the middle.
     - serious
     - A 15 um corner space, the 351 data pins at a fixed 0.96 um from
       x = 689.64 to 353.64 um, and the 29 control and scan pins at 3.0 um
       from x = 350.4 to 266.4 um, clear of column C's halo at 257.96 um.
     - the floorplan check's pin sides and its new line for pins over a
       macro or halo, with ``tests/cases/floorplan_data_pin_west.tcl`` and
       ``tests/cases/floorplan_pin_over_halo.tcl``; ``make check-pins``
       against ``flow/pins/plan.toml`` and its ten failing layouts
   * - The utilization figure, its floor and its count were wrong, and the
       tree, repair and hold cells leave about 19,600 um2 under the repair
       cap.
     - serious
     - 61.6% stated, a band of 58 to 64%, and a budget of 68% for cells and
       SRAMs after the ECO stage. The figure is read at every stage: 66.8%
       from global route to the final layout, so the cap stayed at 70%.
     - the stage table in ``runs/timing-1.5.rst``; ``make check-channels``
       with ``tests/cases/channels_tight_budget.tcl``
   * - The congestion risk was placed in the wrong region: the logic
       region's south end, not the band under the columns.
     - moderate
     - A 40% partial blockage over the south end steers global placement,
       and is removed before detailed placement, which treats it as full.
       The first compact run was the partition's placement and global
       route, judged before routing.
     - ``runs/timing-1.5.rst`` (First placement and global route), with the
       congestion maps of runs with and without the blockage
   * - The SRAM read plan misread its starting figure: a branch split early
       loses the shared path's credit and leaves the read worse.
     - serious
     - Each macro gets one buffer from the last node that it shares with
       its read register, so the shared path keeps its credit. The lead
       without derates is 0.56 to 0.69 ns, the reads have +0.71 to
       +0.83 ns on the flow's extraction and the writes over 4 ns, with
       write hold at +0.067 ns or more at the fast corner.
     - ``make timing-groups`` (each bank's read, write and clock lead),
       before and after in ``runs/timing-1.5.rst``, and both levels'
       sign-off
