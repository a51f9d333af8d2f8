First synthesis
===============

The partition was first synthesized at commit 39b7cbc with the calibrator at
8 lanes, then with 12, to set ``CAL_LANES`` once, as the specification asks.
Both runs used the slow library, the tech and cell LEFs for wire estimates,
and a plain 7.299 ns clock.

.. list-table::
   :header-rows: 1

   * - ``CAL_LANES``
     - Cells
     - Registers
     - Area with macros (um2)
   * - 8
     - 14,219
     - 1,780
     - 355,649
   * - 12
     - 15,701
     - 1,856
     - 372,284

Each lane multiplies the mantissa by the constant (4 by 11 bits) and shifts in
the encoder, so a lane costs only about 370 cells and even 12 lanes stay below
the planned 17,000. We took 12, the nearest, and the specification now plans
15,700 cells a partition.

The flow's synthesis (registers kept with their names and polarity, the
level's functional SDC, the top with the placed partition's timing view) gave
these figures in the CI run at commit ed0bb42. The ideal-clock
slack counts wires by fanout only; synthesis's own estimate with wires and the
clock tree met 7.3 ns at both levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Without buffers
     - Registers
     - Cell area (um2)
     - Slack, ideal clocks (ns)
   * - ``tcs_partition``
     - 15,878
     - 13,360
     - 1,864
     - 221,427
     - -0.766
   * - ``tcs_top``
     - 15,147
     - 12,270
     - 2,143
     - 220,662
     - -0.415

The top's count, with the partition's timing view, lies close to its planned
16,000. The partition's worst path runs from the buffer's read register
through the selector's first stage, and the top's from a partition's packed
count into the west pair's list merge.
