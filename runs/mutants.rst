Mutants: first draw and the sharper testbench
=============================================

The first mutant runs of both levels passed their bars but left survivors.
The testbench at commit 0f99917 caught 27 of 30 mutants over all modules and
17 of 20 in control logic at the top, and 27 of 30 and 17 of 20 in the
partition (``signoff run ... --only mutants``, seed 0).

Three survivors were wrong codes that never reached a frame, because a cell
that falls below the cutoff is not sent. Two were registers that sampled the
links at the wrong time, hidden because the testbench held the link words for
the whole crossing. One was the strobe register without its reset, hidden
because no strobe came while the reset was held. One was a header comparison
that no vote pattern needed.

The testbench at commit d78de7c drives junk on the links outside the two
cycles in which the interface requires them stable, drives strobes, counter
resets and ring shifts while each reset is held, sends every candidate in a
thousand sparse crossings with small constants as well as full-range ones,
exercises each vote pattern in every partition and crosses more than six
buffer tag changes.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (all, control)
     - After (all, control)
   * - ``tcs_top``
     - 27/30, 17/20
     - 28/30, 18/20
   * - ``tcs_partition``
     - 27/30, 17/20
     - 30/30, 18/20

Remaining survivors
-------------------

* ``tcs_buffer.sv:160``, the read register without its reset, and
  ``tcs_selector.sv:63``, the buffer error stuck at 0. Neither can be reached
  from the ports. No frame is shown for a crossing before the first one taken,
  and no legal input sequence leaves a buffer word or cutoff entry missing or
  a parity bit wrong. The parity and missing-entry paths stay untested.
* ``tcs_buffer.sv:45`` and ``tcs_buffer.sv:63``, the read tag, read entry and
  write tag loaded in the wrong cycles, and ``tcs_link_input.sv:68``, the held
  vote loaded in every cycle. Each register copies a value that only changes
  at a crossing start (the crossing index, which the top holds between
  starts, or the vote register), and every crossing lasts at least three
  cycles, so the copy is the same in every cycle in which it is read. The
  enables are needed by the partition's own port contract, in which the index
  is valid only with ``crossing_start``, but no input of the top can show the
  difference.

Coverage of the same runs: 99.6% of lines and 98.5% of branches at the top.

After the review cases
----------------------

The bench of commit 472a8ad adds the runs gap, load_reset, load_idle,
load_gap, vote and parity, and follows the new load rules. The sign-off draw
on the RTL of 589e213 (``--only design,bench,coverage,mutants``, seed 0):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants (all, control)
     - Lines, branches
   * - ``tcs_top``
     - 28/30, 16/20
     - 99.6%, 98.5%
   * - ``tcs_partition``
     - 30/30, 18/20
     - 100%, 98.0%

The draw changes with the RTL, so the survivors differ from the list above.
Three of them are caught by the probe build of the bench (``make
check-probes``), which the sign-off bench may not use because it reaches
inside the design. Each was applied by hand to a copy of the RTL and failed
there:

* ``tcs_selector.sv:63``, the error flag stuck at 0: ``+test=parity`` fails.
* ``tcs_partition.sv:100``, ``~core_reset_n`` inverted in the datapath gate's
  enable, so the gate never closes: the gate check of ``+test=load_idle``
  fails.
* ``tcs_partition.sv:82``, the enable stuck at 0 in the gate's hold term, so
  the gate closes before the lanes load their zeros: a probe check that the
  datapath gates are open at that load fails.

Still survivors, since no input sequence shows a difference at the ports:

* ``tcs_buffer.sv:160``, ``tcs_buffer.sv:45`` (two draws) and
  ``tcs_link_input.sv:68``, as above.
* ``tcs_partition.sv:83``, ``crossing_start`` stuck at 1 in the load flag's
  delay. After a load without a crossing it makes a second, identical copy
  of the ring two edges later, during the wait in which the ring must not
  shift.

Release 1.1 clock gates
-----------------------

The gates of release 1.1 brought new control logic whose faults only cost
power: a gate enable without its reset term, a hold term stuck, a gate held
open. The bench sees the ports only, so at the top it caught 28 of 30 mutants
over all modules but just 10 of 20 in control logic (``signoff run
signoff/tcs_top.toml --only mutants,coverage``, seed 0), under the bar of 14.

The gate activity check (``tests/gate_activity_tb.sv``) now runs as an extra
bench in both sign-off configurations, with ``+test=workload``,
``+test=enable``, ``+test=core_reset,load_idle`` and
``+test=ring_update,load_gap``. It finds the gates by the kit's gate cell and
rebuilds crossing control from the ports, so it runs on the flattened,
mutated core that the mutant check builds. A first run with the check for
the datapath-side gates left ``tcs_partition.sv:83`` alive at the top
(``load_delayed`` taking ``config_load`` without ``crossing_start``). That
fault copies the ring a second time after a load without a crossing, which
changes only the held gate's edges, so the check now also holds the five
held gates of the ring to their load edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench alone (all, control)
     - With the gate check, first run
     - With the held gates checked
   * - ``tcs_top``
     - 28/30, 10/20
     - 29/30, 15/20
     - 29/30, 16/20
   * - ``tcs_partition``
     - 29/30, 15/20
     - 29/30, 17/20
     - 29/30, 17/20

The gate check caught at the top ``tcs_calibrator.sv:30`` and ``:37``,
``tcs_cell_router.sv:29``, ``tcs_buffer.sv:77`` (enable terms without
``~rst_n``), ``tcs_pair.sv:127`` (east list gate), ``tcs_partition.sv:82``
(datapath gate hold term stuck at 0) and ``tcs_partition.sv:83``, and in the
partition ``tcs_partition.sv:100`` and ``tcs_cell_router.sv:29``. Coverage
of the same runs: top 99.6% of lines and 98.9% of branches (98.4% by the
bench alone), partition 100% and 98.9% (97.8%). The extra bench counts for
these bars but not at a release, where the bench alone binds, and there the
top's control figure (10 of 20) stays under the bar.

Survivors, none of them in a gate or its enable:

* Top, ``tcs_buffer.sv:169``, the read register without its reset, and
  ``tcs_buffer.sv:45`` (three draws: read tag, write index, read entry loaded
  in every cycle or in the wrong ones) and ``tcs_link_input.sv:78`` (bunch
  register loading on ``~phase_1``). These are the register enables listed
  in the first draw: the copied values change only at a crossing start, so
  no input of the top shows the difference.
* Partition, ``tcs_selector.sv:109``, the packed error without its reset,
  ``tcs_selector.sv:69``, the buffer error stuck at 0 (caught only by the
  probe build's parity run, which sign-off does not run),
  ``tcs_buffer.sv:198``, the cutoff table loading in every cycle, and
  ``tcs_buffer.sv:63``, the write tag loading on ``~phase_2``.

Not checked: the shift gates on ``ring_clk`` are held only to reset and
``scan_mode``, not to their edges.

The runs above used the RTL of commit fe08c5f, which the release keeps, before the
release run; the release run's own figures are in ``runs/release-1.1.rst``.
