Second review: configuration load and ring reset
================================================

A second reading of the plan gave six cases. We wrote a directed run for each
and ran the bench on the RTL of commit cd4a9d4 first, with a scratch copy of
the bench that kept the old rule for crossing M. Four cases held already
(``gap``, ``load_idle``, ``vote`` and ``parity`` passed). Two failed:

* ``load_gap``: ``ring_update`` at the start of a 2 us gap between strobes,
  and the next configuration shifted in right after the 200 ns wait. The old
  RTL copied the ring at the next strobe, when it was partly shifted, and 89
  frames from crossing 1924 on carried a mixed configuration.
* ``load_reset``: a ring reset 2.55 core cycles after ``ring_update``. The held
  copies took cleared stages, the datapath enable among them, and the lanes
  stayed at zero with ``lane_strobe`` low from crossing 1957 on. No later
  frame matched either configuration.

Fix
---

Commit 589e213 issues a load with the first strobe accepted four or more
edges after the request, or alone after eleven edges, so every load is done
within 18 core cycles of the update. ``load_active`` holds off the clear of
the shift stages from the request to the edge after the partitions' copy,
through a reset synchronizer of their own in each segment, and the four-edge
wait lets crossing control see a ring reset that came before the hold-off and
drop the load. The partition gained the input ``load_active``. The
specification gives the rules and the interface the outcomes.

With the new rule for crossing M every old run failed on the old RTL too, one
crossing early at the first update (``lane load after strobe 1908 (crossing
1899): expected strobe 0 ... seen strobe 1``). On the new RTL every run
passes. ``load_reset`` sweeps 24 reset points around the update: 5 must drop
the load, 6 must complete it and 13 may go either way, and none mixes.

The first rebuild of the new RTL failed one electrical check at the top::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst max_cap2950/X 316.5 fF (at most 300)

A buffer that repair had sized on the global route's estimate drove more
wire after detailed routing. Commit 989bc9b repairs capacitance and slew on
the global routes with 20% margins, and the check passes at both levels.

Figures
-------

The release run of commit 6d07a3e (a clean clone, ``make signoff
SIGNOFF_OPTIONS=--record``) against the last release run before the change:

.. list-table::
   :header-rows: 1

   * - Figure
     - 6d67840
     - 6d07a3e
   * - Partition cells (synthesis)
     - 15,878
     - 15,888
   * - Top cells (synthesis)
     - 15,147
     - 15,213
   * - Partition setup, sign-off
     - +0.807 ns
     - +0.919 ns
   * - Partition hold, sign-off
     - +0.027 ns
     - +0.026 ns
   * - Top setup, sign-off
     - +0.417 ns
     - +0.791 ns
   * - Top hold, sign-off
     - +0.018 ns
     - +0.111 ns
   * - Top global placement, before repair
     - -3.445 ns
     - -0.973 ns
   * - Flat timing, setup and hold (func, slow)
     - +0.810, +0.005 ns
     - +0.699, +0.162 ns
   * - Flat timing, hold (func, fast)
     - +0.090 ns
     - +0.076 ns

Mutants and coverage are in the mutants record.

Sign-off report excerpts
------------------------

From the release run of 6d07a3e. The lock check, which needs the working
checkout, passed there for both levels on the same commit's files.

tcs_partition::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  placement    3 of 3 items passed, 16 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 44 s
    PASS  crossings    6 of 6 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  macros       7 of 7 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 207 s
    PASS  electrical   19 of 19 items passed, 208 s
    PASS  corners      12 of 12 items passed, 208 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  bench        16 of 16 items passed, 220 s
    PASS  routing      6 of 6 items passed, 301 s
    PASS  coverage     3 of 3 items passed, 330 s
    PASS  clocks       16 of 16 items passed, 378 s
    PASS  constrained  19 of 19 items passed, 378 s
    PASS  exceptions   3 of 3 items passed, 378 s
    PASS  sdc          21 of 21 items passed, 379 s
    PASS  lvs          10 of 10 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 476 s
    PASS  power        4 of 4 items passed, 544 s
    PASS  ir           2 of 2 items passed, 595 s
    PASS  gatesim      24 of 24 items passed, 619 s
    PASS  mutants      2 of 2 items passed, 758 s
    PASS  drc          3 of 3 items passed, 794 s
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcs_partition: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record

tcs_top::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  crossings    10 of 10 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  macros       7 of 7 items passed, 107 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  parasitics   3 of 3 items passed, 131 s
    PASS  electrical   19 of 19 items passed, 132 s
    PASS  slack        48 of 48 items passed, 132 s
    PASS  corners      12 of 12 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 278 s
    PASS  constrained  19 of 19 items passed, 278 s
    PASS  exceptions   3 of 3 items passed, 278 s
    PASS  sdc          21 of 21 items passed, 282 s
    PASS  coverage     3 of 3 items passed, 284 s
    PASS  gatesim      24 of 24 items passed, 285 s
    PASS  routing      6 of 6 items passed, 286 s
    PASS  rtl          6 of 6 items passed, 310 s
    PASS  power        4 of 4 items passed, 323 s
    PASS  ir           2 of 2 items passed, 381 s
    PASS  lvs          10 of 10 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 985 s
    PASS  drc          3 of 3 items passed, 1688 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tcs_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
