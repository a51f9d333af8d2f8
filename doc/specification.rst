Specification
=============

rize-tcs selects trigger cells for the calorimeter trigger concentrator. In
every 25 ns crossing, 16 front-end links bring 64 cells. We calibrate each
cell, turn it into an 8-bit log code, find the cutoff bin that fills the output
budget, and send the chosen cells in a 224-bit frame on up to seven 32-bit
serializer lanes, exactly nine crossings after their inputs. The block is built
on IHP SG13G2 with a 137 MHz core clock and a 20 MHz ring clock, as four
instances of one hardened partition and a top level.

The ports, the frame, the ring map and the outcome of every collision are
given in the interface page. This page explains how the design produces them:
levels and units, the pipeline and its phases, the buffer, clocks and resets,
floorplan and budgets.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``tcs_top``
     -
   * - Partition
     - ``tcs_partition``
     - instances ``u_partition_0`` to ``u_partition_3``
   * - Core clock
     - ``core_clk``
     - 137 MHz, SDC period 7.299 ns
   * - Ring clock
     - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``core_clk``
   * - Functional mode
     - ``func``
     -
   * - Scan shift mode
     - ``shift``
     - every clock at 25 MHz (40 ns)

The crossings (40 MHz) are not locked to the core clock, so a crossing lasts
three or four core cycles, 3.425 on average. Every unit finishes a crossing's
work in three cycles, and nothing assumes a four-cycle crossing.

Units
-----

Each partition takes links ``4p`` to ``4p+3`` and handles 16 cells per
crossing.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Link input
     - ``tcs_link_input``
     - samples the four links every cycle, votes the headers by word
   * - Router
     - ``tcs_cell_router``
     - places physical cell ``sel[j]`` in slot ``j``
   * - Calibrator
     - ``tcs_calibrator``
     - ``CAL_LANES`` lanes, each expands, multiplies and encodes one cell a
       cycle
   * - Histogram
     - ``tcs_histogram``
     - counts the 16 codes into 32 bins of 5 bits
   * - Buffer
     - ``tcs_buffer``
     - three SRAM wrappers, parity, write and read slots, cutoff table
   * - Selector
     - ``tcs_selector``
     - compares with the cutoff, applies the allowance, packs up to 14 cells
   * - Ring segment
     - ``tcs_ring_segment``
     - shift stages on ``ring_clk``, held copies on ``core_clk``

The calibrator has ``CAL_LANES`` lanes, 12 here. Slots 0 to 11 enter the
lanes in the first cycle after routing and slots 12 to 15 in the second. Each
lane multiplies the mantissa (``m``, or ``8 + m``) by the constant, a 4 by 11
bit product, and applies the exponent's shift in the encoder, which gives the
same result as expanding first at a fraction of the adder width. The count
was set once from the first synthesis of the partition, which gave 14,219
cells with 8 lanes and 15,701 with 12. Twelve comes nearest the planned
17,000, and the planned size of a partition is 15,700 cells from here on.
Fewer than 8 lanes would need a third group and move the histogram a cycle
later, which the write slot cannot take in a three-cycle crossing.

The top holds crossing control (``tcs_crossing``), two pair merges
(``tcs_pair``, west for partitions 0 and 1, east for 2 and 3), the cutoff unit
(``tcs_cutoff``), the frame unit (``tcs_frame``) and its own ring segment.
SRAMs, clock gates and synchronizers sit behind ``tcs_sram_64x64``,
``tcs_clock_gate`` (on ``sg13g2_slgcp_1``), ``tcs_sync`` and
``tcs_reset_sync``.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - clocks and raw resets from the top's ports
   * - ``link_data``
     - in
     - 128
     - links ``4p`` to ``4p+3``
   * - ``crossing_start``
     - in
     - 1
     - high for one cycle, one cycle after the top samples an accepted strobe
   * - ``crossing_index``
     - in
     - 8
     - free-running crossing index, valid with ``crossing_start``
   * - ``config_load``
     - in
     - 1
     - with ``crossing_start``: load the held configuration in this crossing
   * - ``datapath_enable``
     - in
     - 1
     - the top's held enable
   * - ``cutoff_valid``
     - in
     - 1
     - one-cycle write strobe of a cutoff entry
   * - ``cutoff_index``
     - in
     - 3
     - crossing index modulo 8 of the entry
   * - ``cutoff_bin``
     - in
     - 5
     - cutoff bin ``c``
   * - ``cutoff_allowance``
     - in
     - 4
     - ``R_p``, 0 to 14
   * - ``hist_bins``
     - out
     - 160
     - bin ``b`` count in ``[5*b+4:5*b]``
   * - ``hist_bunch``, ``hist_vote_fail``
     - out
     - 4, 1
     - the partition's bunch-counter vote
   * - ``packed_cells``
     - out
     - 168
     - cell ``i`` in ``[12*i+11:12*i]``: slot in the upper 4 bits, code in
       the lower 8
   * - ``packed_count``
     - out
     - 4
     - cells packed, 0 to 14
   * - ``packed_error``
     - out
     - 1
     - parity error, or missing word or cutoff entry
   * - ``ring_shift``, ``ring_in``, ``ring_out``
     - in, in, out
     - 1
     - ring segment chain
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - three core-clock chains and one ring-clock chain

The four partitions are identical and have no parameter. The top adds the
partition index to the slot to form the address.

Pipeline
--------

We write ``s(N)`` for the core-clock edge at which the top accepts the strobe
of crossing N, and ``t(N) = s(N) + 1`` for the edge after which the partitions
see ``crossing_start``. "Register X at ``t + d``" means X is loaded at that
edge. The front end and the cutoff loop run at fixed offsets from the strobe.
The buffer write, the buffer read and everything after the read are tied to
the strobes of later crossings, so the lanes keep their distance of nine
crossings whatever the crossing lengths.

.. list-table::
   :header-rows: 1

   * - Step
     - Unit
     - Edge
   * - strobe accepted, crossing control
     - crossing
     - ``s(N)``
   * - ``crossing_start``, index and load flag to the partitions; link words
       of N in the link register
     - crossing, link input
     - ``s(N) + 1 = t(N)``
   * - cells routed, header vote
     - router, link input
     - ``t(N) + 1``
   * - lane stage 1 of slots 0 to 7, then 8 to 15
     - calibrator
     - ``t(N) + 2``, ``t(N) + 3``
   * - codes of slots 0 to 7, then 8 to 15
     - calibrator
     - ``t(N) + 3``, ``t(N) + 4``
   * - histogram out, write-data register
     - histogram, buffer
     - ``t(N) + 5 = s(N) + 6``
   * - buffer write of N (write slot: third cycle of N+1)
     - buffer
     - ``t(N+1) + 3``
   * - pair histograms
     - pair merge
     - ``s(N) + 7``
   * - total histogram, summed over windows of four bins
     - cutoff
     - ``s(N) + 8``
   * - suffix sums
     - cutoff
     - ``s(N) + 9``
   * - cutoff bin, ``R``, west and east allowances, lane count used
     - cutoff
     - ``s(N) + 10``
   * - partition allowances, cutoff entry sent
     - pair merge
     - ``s(N) + 11``
   * - cutoff entry stored at index modulo 8
     - buffer
     - ``s(N) + 12``
   * - buffer read of N (read slot: second cycle of N+6), cutoff entry of N
       taken from the table
     - buffer
     - macro at ``t(N+6) + 2``, read register and entry register at
       ``t(N+6) + 3``
   * - selection: compare, parity, tie rank
     - selector
     - ``t(N+7) + 1``
   * - packed list
     - selector
     - ``t(N+7) + 2 = s(N+7) + 3``
   * - pair lists merged
     - pair merge
     - ``s(N+8) + 1``
   * - frame merged, header built
     - frame
     - ``s(N+8) + 2``
   * - lanes loaded, ``lane_strobe``
     - frame
     - ``s(N+9) + 1``

With three-cycle crossings the histogram leaves at cycle 6 and the cutoff entry
is stored at cycle 12, six cycles against the limit of nine.

Why the phases hold
~~~~~~~~~~~~~~~~~~~

Crossings last ``L >= 3`` cycles, so ``t(N+1) >= t(N) + 3``. Each step below
loads its register at a fixed offset in one crossing and is read at a fixed
offset of a later one. Two conditions prove a step for every mix of lengths:
the value is ready when it is read, and it is not overwritten first.

*Write slot.* The write-data register of N is loaded at ``t(N) + 5`` and read
by the macro in the cycle before ``t(N+1) + 3``. Ready: ``t(N+1) + 2 >= t(N) +
5`` because ``L >= 3``. Held: crossing N+1 overwrites it at ``t(N+1) + 5``,
after the write at ``t(N+1) + 3``, whatever the length of N+1.

*Read slot.* The address register takes the read address at ``t(M) + 1`` and
the write address at ``t(M) + 2``. The macro reads at ``t(M) + 2`` and writes
at ``t(M) + 3``, two different edges of every crossing. The word of N is read
in crossing M = N+6 and was written at ``t(N+1) + 3``, long before. Its address
is written again by crossing N+64, long after.

*Selection.* The read register is loaded at ``t(N+6) + 3 <= t(N+7)`` and
overwritten at ``t(N+7) + 3``, after the selector's first stage at
``t(N+7) + 1``.

*Cutoff table.* The entry of N is written at ``s(N) + 12 <= t(N+6)`` and
copied into the entry register at ``t(N+6) + 3``, beside the word it belongs
to. The next entry in the same place, N+8's, is written at ``s(N+8) + 12``,
after that read. The entry register, like the read register, is overwritten
at ``t(N+7) + 3``, after the selector's first stage.

*Top.* The packed list of N is loaded at ``s(N+7) + 3`` and read by the pair
merge at ``s(N+8) + 1 >= s(N+7) + 4``. It is overwritten at ``s(N+8) + 3``. The
pair list is loaded at ``s(N+8) + 1`` and read by the frame merge at ``s(N+8) +
2``. The frame register is loaded at ``s(N+8) + 2`` and read by the lanes at
``s(N+9) + 1 >= s(N+8) + 4``; it is overwritten at ``s(N+9) + 2``.

Every path above is a plain one-cycle path. No multicycle exception is needed.

Configuration load
~~~~~~~~~~~~~~~~~~

Crossing control synchronizes ``ring_update`` once and raises ``config_load``
with the next ``crossing_start`` (crossing M). Each unit loads its held copy
after the last use for crossing M and before the first use for M+1:

.. list-table::
   :header-rows: 1

   * - Held register
     - Loads at
     - Last use for M
     - First use for M+1
   * - routing table, partition
     - ``t(M) + 3``
     - ``t(M) + 1``
     - ``t(M+1) + 1``
   * - calibration constants, partition
     - ``t(M) + 3``
     - ``t(M) + 3``
     - ``t(M+1) + 2``
   * - datapath enable, top
     - ``s(M) + 2``
     - partitions sample it at ``t(M)``
     - ``t(M+1)``
   * - lane count, top
     - ``s(M) + 10``
     - ``s(M) + 10``
     - ``s(M+1) + 10``

The lane count that chose a crossing's cells travels with the crossing to the
frame unit in the header table, so a change never splits a frame.

Buffer
------

Each partition's buffer is three ``RM_IHPSG13_1P_64x64_c2_bm_bist`` macros,
together one 192-bit word per crossing at the crossing index modulo 64. Macro
0 holds bits [63:0], macro 1 bits [127:64] and macro 2 bits [191:128].

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - ``[9*j+8:9*j]``
     - slot ``j`` (0 to 15): even parity bit over the code in bit 8, code in
       bits 7:0
   * - 144
     - valid: the crossing was taken (datapath enabled at its start)
   * - 146:145
     - tag, bits 7:6 of the crossing index
   * - 191:147
     - zero

The read checks the valid bit and the tag. A word that fails either, or a
missing cutoff entry, makes the partition pack no cells and raise
``packed_error``. A cell whose parity fails is not packed and raises
``packed_error``. The write mask is all ones, the BIST inputs are held
inactive, and ``A_DLY`` is tied high.

The cutoff table has eight entries (bin, allowance, valid) at the crossing
index modulo 8. An entry is made valid when written and cleared when read.
Reading it into a register with the word keeps the table's multiplexer out of
the selector's first stage.

The macro reads in 5.2 to 5.4 ns at the slow corner, about 5.6 ns with the 5%
derate, so the read register sits at the ``A_DOUT`` pins with no logic between.
The read register's clock has its own gate, opened one cycle after each read,
in place of a load enable that would put a multiplexer on that path. Its
``A_DIN`` and ``A_ADDR`` need up to 1.05 ns of hold at the slow corner, so
the write-data and address registers drive the pins directly and the flow
adds the hold delay.

Selector
--------

A cell is sent when it is a candidate, its parity holds, and either its bin is
above ``c`` or it is in bin ``c`` and fewer than ``R_p`` earlier slots of the
same partition were candidates of bin ``c`` with good parity. The first stage
registers the selection mask. The second packs the chosen cells in slot order
into the 14 places of ``packed_cells``, with zeros after the count.

Top
---

The pair merge adds its two partitions' histograms (6-bit bins), and later
splits its allowance: ``R`` for the even partition and ``max(0, R - T)`` for
the odd one, where ``T`` is the even partition's count in bin ``c``. It
concatenates the packed lists, the even partition's first, into a pair list of
up to 14 cells with 5-bit pair addresses.

The cutoff unit adds the pair histograms and, in the same stage, sums them
over windows of four bins. The sums saturate at 15, which is exact because
the budget is at most 14 and only comparisons with it matter. This splits the
suffix sum evenly over two stages. The unit then finds ``c`` and ``R = B -
S(c+1)`` for the budget of the held lane count, and gives the west pair ``R``
and the east pair ``max(0, R - T_west)``.

The frame unit merges the two pair lists into 14 cells with 6-bit addresses,
and builds the header from the header table, which holds each crossing's
number, short flag, lane count, cutoff and vote at the index modulo 8. The cell
count is the sum of the packed counts, and the buffer error bit is the OR of
the four ``packed_error`` bits.

Clocks and gating
-----------------

At each level ``core_clk`` splits into three gated branches and a free one.

.. list-table::
   :header-rows: 1

   * - Branch
     - Gate enable
     - Clocks
   * - datapath
     - datapath enable, held one crossing longer when it falls
     - every pipeline register and the SRAMs
   * - held
     - the load flag, until the load is done
     - held configuration copies
   * - free
     - none
     - synchronizers, reset synchronizers, crossing control, the gates'
       enable registers and the partition's two-stage delay of the load flag

The load flag's delay runs on the free branch because the held copies must
load while the datapath is off, after a core reset or on the update that
turns the datapath on. ``ring_clk`` has its own small tree in each segment. The shift stages are
gated by ``ring_shift``. ``scan_mode`` opens every gate and routes each reset
straight from its port.

While the datapath enable is low, every valid bit of the pipelines, the cutoff
tables and the header table is cleared in each cycle in which its clock still
runs. The gates close one crossing later, so all valid bits are clear before
the clocks stop, and the first frame after an enable is exactly the first
crossing taken.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released by
a ``tcs_reset_sync`` in their own domain at each level. Every flip-flop has an
asynchronous reset. The core reset clears the crossing index, so the first
crossing after it has index 0.

The load flag is dropped when the core domain sees the ring reset through its
own ``tcs_sync``.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - ``ring_update`` port
     - crossing control
     - two-stage synchronizer, rising edge
   * - ``ring_rst_n`` (released)
     - crossing control
     - two-stage synchronizer, drops a pending load
   * - ring shift stages
     - held copies on ``core_clk``
     - qualified: loaded only by the load flag, whose source is the
       ``ring_update`` synchronizer, while the ring is still

Scan
----

Every flip-flop becomes a scan flip-flop after the floorplan. The chains are
stitched by location after the first global placement: in each partition and at
the top, three ``core_clk`` chains and one ``ring_clk`` chain, 20 in all. No
chain ends on a synchronizer's first stage.

Partition port budgets
----------------------

The partition is timed on its own, so each of its ports needs a delay that
stands for the part of the path that lies in the top. We take each budget from
the top's port budgets and the floorplan, so that the top's share and the
partition's share of every path add up to no more than one clock period. Every
delay counts from the mean clock arrival at the registers, as the top's port
budgets do, and every minimum delay is 0, so each level covers its own hold
margin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Partition (func)
     - Top's share
     - Partition's share
   * - ``link_data``
     - ``core_clk``
     - 3.0 ns in
     - 2.6 ns outside, 0.4 ns for the port buffer and wire
     - 4.05 ns to the link register
   * - ``crossing_start``, ``crossing_index``, ``config_load``,
       ``datapath_enable``, ``cutoff_*``
     - ``core_clk``
     - 3.5 ns in
     - 3.5 ns from the top register
     - 3.55 ns
   * - ``hist_*``, ``packed_*``
     - ``core_clk``
     - 3.5 ns out
     - 3.5 ns to the pair merge registers
     - 3.55 ns from the register
   * - ``ring_in``, ``ring_shift``
     - ``ring_clk``
     - 30 ns in
     -
     - 19.75 ns
   * - ``ring_out``
     - ``ring_clk``
     - 25 ns out
     -
     - 24.75 ns
   * - ``scan_in``, ``scan_out``
     - chain's clock
     - 3.5 ns in and out
     - 1.0 ns outside, 2.5 ns for the wire from the east edge
     - 3.55 ns
   * - ``core_rst_n``, ``ring_rst_n``
     -
     - 3.5 ns to the synchronizers
     - the rest of one core cycle from the west pins
     -

The partition's share is the period less the budget and the 0.25 ns setup
uncertainty.

The links enter the top on its south edge directly below the partition's own
link pins. The top adds only a port buffer and about 25 um of wire, for which
we allow 0.4 ns on top of the top's 2.6 ns, so the partition sees 3.0 ns.

Crossing control sits at the west end of the top strip, and
``crossing_start`` has to reach partition 3 at the east end, about 3.5 mm
away, in the same cycle. We give the top 3.5 ns for the register and the
buffered wire and leave the partition 3.55 ns. The enable and the cutoff
entries come from registers nearer the partitions and take the same budget.
The histograms and packed lists go the other way, to the pair merges above the
channels between partitions 0 and 1 and between 2 and 3. The top spends its
3.5 ns on the wire and on the adders or the list merge before its register.

The ring runs straight from one partition's ``ring_out`` to the next one's
``ring_in``. For such a link the output budget of the sender and the input
budget of the receiver must add up to at least the ring period plus the wire
between them, because each side only knows its own budget. With 25 ns out and
30 ns in they add up to 55 ns, which leaves 5 ns for the wire across a
channel. The same 30 ns in also covers partition 0, which the top feeds from
its 25 ns ``ring_in`` port through 5 ns of buffer and wire. Both shares are
far more than a shift stage needs.

In shift mode the top holds every port to 10 ns of the 40 ns period. The
partition holds every pin to 15 ns, which leaves the top 5 ns for the wires
between its ports and the partitions.

In functional mode the scan ports carry nothing, but once the chains are
stitched they sit on register pins, so we give them the budget of the other
ports that face the top. The top's scan ports are on its east edge, and its
chain to partition 0 crosses the whole die. A top budget of 1.0 ns leaves
2.5 ns for that wire.

Both resets are asserted asynchronously and released by a synchronizer in
their own domain, and ``ring_update`` is seen only through the synchronizer
in crossing control. They have no clock at the ports, only a bound of one
core cycle from the top's west pins to every synchronizer. The partition
takes 3.5 ns of that from its own pins. One cycle keeps a ring update within
the one-crossing uncertainty that the interface allows and lets the core
domain see a ring reset within three cycles.
