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
