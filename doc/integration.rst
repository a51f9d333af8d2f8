Integration notes
=================

rize-tcs is handed to chip integration as one hardened block, ``tcs_top``,
with its views built by ``make``. This page lists what the chip around it must
provide and what it can rely on. The ports and their behaviour are in the
interface page.

Views
-----

The hand-off views are built from the committed sources by ``make``. None of
them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block with its four partitions merged in
   * - LEF
     - abstract with pins, obstructions on every routing layer up to
       TopMetal1 and the TopMetal2 supply straps as pins
   * - Liberty
     - one timing view per corner (slow, typical, fast), each written in a
       session with that corner alone
   * - Netlist
     - the routed gate-level netlist of the top, with the partitions as
       instances
   * - SPEF
     - parasitics of the top, and of each partition for flat timing
   * - SDC
     - the functional and shift-mode constraints of the top level

Outline and pins
----------------

The block is a 5:2 rectangle. The link inputs enter on the south edge, in
link order from the west, each link below the partition that takes it. The
serializer lanes leave on the north edge, centred. The clocks, resets, strobe,
counter reset and ring ports are on the west edge, and the scan ports on the
east edge.

Supplies
--------

The block's own signals route up to TopMetal1. TopMetal2 carries the supply
straps across the die, and chip integration feeds them at their ends on the
west and east edges. The static IR drop limit of 3% of the supply is shared as
1.0% in the top and 2.0% inside a partition, measured from those strap ends.

A flat DRC of the block, or of the chip, with the kit's deck reports 12,288
``metal1_pin_Offgrid`` markers inside the 12 SRAMs. They come from one Metal1
pin shape of the kit's SRAM cell ``RM_IHPSG13_1P_BLDRV``, which lies 1 nm off
the 5 nm grid and is placed 256 times in each macro. The GDS of the macro is
the kit's own, unchanged. The block's sign-off reads the SRAMs as black boxes
and is clean.

Clocks and resets
-----------------

``core_clk`` (137 MHz) and ``ring_clk`` (20 MHz) are independent. Both resets
are asynchronous and active low, and are released through synchronizers
inside the block, so the chip needs no reset synchronizer for them. In scan
mode the resets come straight from the ports.

``ring_rst_n`` must stay low for at least three ``ring_clk`` cycles (150 ns).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget outside the block
   * - ``link_data``
     - 2.6 ns input delay
   * - ``crossing_strobe``, ``counter_reset``
     - 3.0 ns input delay
   * - ``lane_data``, ``lane_strobe``
     - 3.6 ns output delay
   * - ``ring_in``, ``ring_shift``, ``ring_out``
     - 25 ns on ``ring_clk``
   * - every port in shift mode
     - 10 ns of the 40 ns shift period

Each budget counts from the mean arrival of the clock at the block's port
registers. Ports are characterized with an ``sg13g2_buf_4`` driver and a
20 fF load.

Modes
-----

In functional mode ``scan_mode`` and ``scan_en`` are held low. In shift mode
both are high and every clock runs at 25 MHz. Before returning to functional
mode, both resets must be asserted while ``scan_mode`` falls, and the ring
must be loaded in full before the next ``ring_update``.

After power-up and after every core reset the datapath is off and the lanes
carry zeros. The chip's controller loads the ring (964 bits), pulses
``ring_update`` and waits the load time given in the interface page before it
shifts again.
