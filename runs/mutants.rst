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
