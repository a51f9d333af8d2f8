Specification
=============

rize-tcs selects trigger cells for the calorimeter trigger concentrator. In
every 25 ns crossing, 16 front-end links bring 64 cells. We calibrate each
cell, turn it into an 8-bit log code, find the cutoff bin that fills the output
budget, and send the chosen cells in a 224-bit frame on up to seven 32-bit
serializer lanes, exactly nine crossings after their inputs. The block is built
on IHP SG13G2 with a 160 MHz core clock and a 20 MHz ring clock, as four
instances of one hardened partition and a top level. Release 1.5 is the
compact derivative of release 1.4, the same design in a smaller outline (see
Floorplan). Release 1.3, the 137 MHz grade, and release 1.4 are built from
their own commits (see the README).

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
     - 160 MHz, SDC period 6.25 ns
   * - Ring clock
     - ``ring_clk``
     - 20 MHz (50 ns), asynchronous to ``core_clk``
   * - Functional mode
     - ``func``
     -
   * - Scan shift mode
     - ``shift``
     - every clock at 25 MHz (40 ns)

At 160 MHz every 25 ns crossing has four core cycles. The design does not
count on it: the crossings (40 MHz) are not locked to the core clock, the
137 MHz grade sees three or four cycles (3.425 on average), and the testbench
runs both. Every unit finishes a crossing's work in three cycles, and nothing
assumes a four-cycle crossing.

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
     - with ``crossing_start``: load the held configuration in this crossing.
       Alone: load it at the next edge
   * - ``load_active``
     - in
     - 1
     - a load is under way, so the ring reset must not clear the shift stages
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
     - the partition's bunch-counter vote of the crossing, loaded with
       ``hist_bins`` at ``t(N) + 5``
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

Crossing control synchronizes ``ring_update`` once. Its rising edge sets a
load request, which waits at least four edges and then goes out as
``config_load`` with the next ``crossing_start`` (crossing M). Each unit loads
its held copy after the last use for crossing M and before the first use for
M+1:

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

When the request has waited eleven edges and no strobe is accepted,
``config_load`` goes out alone. The top copies its held register at that edge
already, since its gate enable comes straight from the request, and the
partitions copy theirs at the next edge, when they see ``config_load`` without
``crossing_start``. A strobe accepted right after finds every copy in place.
Its router loads at ``t + 1``, after the partitions' copy, and the datapath
gates, which follow the new enable one edge later, pass the edge at ``t + 1``
that starts its second phase. The last crossing before the request was sampled
more than ten edges earlier and has used the routing table, the constants, the
enable and the lane count by then. The lane count still moves into the cutoff
unit nine edges after ``config_load``, before the first crossing needs it at
``t + 9``.

Clearing the ring while a unit copies it would give that unit zeros or a mix
of bits. Crossing control therefore raises ``load_active`` with the request and
holds it until the edge after the partitions' copy, at most 15 cycles. In each
segment the shift stages have a reset synchronizer of their own, whose input
is ``ring_rst_n`` or ``load_active``, so a ring reset clears them only when no
load is under way. ``ring_out`` and the shift gate follow the ring's plain
reset synchronizer, so the output falls and shifting stops at once. A ring
reset that comes just before ``load_active`` rises clears the stages at once,
but crossing control sees it through its synchronizer within three edges,
before the four-edge wait ends, and drops the request. The interface's minimum
ring reset of 150 ns outlasts the longest hold-off of about 110 ns, so the
stages are always cleared before the reset ends.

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
the four ``packed_error`` bits. The frame's lane mask follows the held enable
one edge late, so the lane register and ``lane_strobe`` read it through the
held enable itself: no lane load after the enable falls carries a frame or a
strobe, also when a load without a crossing clears the enable at the edge
that samples the next strobe.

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

Register group gates
~~~~~~~~~~~~~~~~~~~~

Behind the datapath gate most pipeline registers load once per crossing, but
a crossing lasts about 3.3 core cycles, so in release 1.0 they saw three
clock edges for every load and held their value through a multiplexer. The
register group record of 1.0 (``runs/power-groups.rst``) measured 888 such
flops in a partition taking 5.5 mW of its 15.0 mW of standard-cell power, and
about 2,000 in the top taking 11.8 mW of 23.0 mW, counting the pair sums,
window and suffix, which load in every cycle but take new data once per
crossing. Release 1.1 gives each such group its own clock gate, opened by the
strobe that loaded it in 1.0, and drops its load multiplexers.

.. list-table::
   :header-rows: 1

   * - Level
     - Group
     - Gate
     - Enable
     - Edges per crossing
     - Area (um2, removed / added)
   * - partition
     - link register
     - ``u_link_input.u_link_gate``
     - not ``phase_1`` or ``phase_2``
     - 1.3
     - 0 / 31
   * - partition
     - router slots
     - ``u_router.u_slot_gate``
     - ``phase_1`` (``crossing_start`` and the enable, from ports)
     - 1
     - 1,359 / 31
   * - partition
     - lanes 4 to 11
     - ``u_calibrator.u_single_lane_gate``
     - ``phase_2``
     - 1
     - 2,218 / 31
   * - partition
     - lanes 0 to 3
     - ``u_calibrator.u_shared_lane_gate``
     - ``phase_2`` or ``phase_3``
     - 2
     - 1,202 / 31
   * - partition
     - codes of slots 0 to 11
     - ``u_calibrator.u_code_gate``
     - ``phase_3``
     - 1
     - 1,438 / 31
   * - partition
     - codes of slots 12 to 15
     - ``u_calibrator.u_second_code_gate``
     - ``phase_4``
     - 1
     - 465 / 31
   * - partition
     - histogram
     - ``u_histogram.u_bin_gate``
     - ``phase_5``
     - 1
     - 2,541 / 31
   * - partition
     - write word
     - ``u_buffer.u_write_gate``
     - ``phase_5``
     - 1
     - 2,375 / 31
   * - partition
     - selection mask
     - ``u_selector.u_select_gate``
     - ``phase_1``
     - 1
     - 236 / 31
   * - partition
     - packed cells
     - ``u_selector.u_pack_gate``
     - ``phase_2``
     - 1
     - 2,709 / 31
   * - top
     - pair sums (each pair)
     - ``u_pair_*.u_hist_gate``
     - stage 6 of the cutoff delay line
     - 1
     - 0 / 62
   * - top
     - even holds (each pair)
     - ``u_pair_*.u_hold_gate``
     - ``hold_load`` (stage 8)
     - 1
     - 5,213 / 62
   * - top
     - pair lists (each pair)
     - ``u_pair_*.u_list_gate``
     - ``strobe_accepted``
     - 1
     - 5,560 / 62
   * - top
     - window, suffix, cutoff result
     - ``u_cutoff.u_window_gate``, ``u_suffix_gate``, ``u_result_gate``
     - stages 7, 8 and 9
     - 1 each
     - 0 / 93
   * - top
     - header numbers, votes, cutoffs
     - ``u_frame.u_number_gate``, ``u_vote_gate``, ``u_cutoff_gate``
     - ``number_write``, ``vote_write``, ``cutoff_write``
     - 1 each
     - 0 / 93
   * - top
     - frame register
     - ``u_frame.u_frame_gate``
     - ``crossing_start``
     - 1
     - 3,574 / 31
   * - top
     - lane register
     - ``u_frame.u_lane_gate``
     - ``strobe_accepted``
     - 1
     - 3,649 / 31

The areas are those of the synthesized netlists of both releases, counting
every cell on a flop's path from its own output back to its input
(``scripts/register_groups.py area``). In all, the partition loses
16,740 um2 of load multiplexers and gains 308 um2 of gates, and the top loses
18,000 um2 and gains 432 um2. The header table keeps its multiplexers,
because each write picks one of eight entries. The link register never had
one. It is read only at the edge after ``crossing_start``, and the top accepts
strobes at least three edges apart, so it can stand still in the two cycles
after a taken crossing starts.

The cutoff stages load only at the edge where their crossing passes. The
pair sums load at the first of the three edges for which a partition holds
its histogram, and must stand until the cutoff search has read them at stage
9. The next crossing's sums load at its stage 6, three edges later at the
earliest, so they do.

Every gate is a ``tcs_clock_gate`` and keeps to the rules of the 1.0 gates:

* ``scan_mode`` opens it;
* it is open while its level's synchronized core reset is asserted, so the
  registers behind it see clock edges during the reset even when the reset
  was low from power-up (the lane register, gated by the accepted strobe
  alone, would otherwise keep its power-up value until the first frame);
* its enable comes from registers or ports of its own level on ``core_clk``,
  and its clock from the level's datapath gate, so it closes when the
  datapath gate closes and the valid bits, which stay on the datapath
  branch, are cleared before that;
* the first crossing taken after an enable opens each gate at the same edge
  as it loaded the group in 1.0, so the first frame is unchanged.

The placer puts each gate beside its flops, since its output net reaches only
them, and the clock tree builder starts a new branch at it. Its enable is
checked against the gate's clock pin at the slow corner like any register
input (clock gating setup and hold), with the clock latency up to the gate.
For ``u_slot_gate`` and ``u_select_gate`` that path starts at the partition's
``crossing_start`` and ``datapath_enable`` ports.

Three data-side measures were weighed against the measured table. Operand
isolation is not needed: the wide cones (calibrator, histogram, selector,
pair sums and the cutoff search) now read registers that change once per
crossing, so they switch once per crossing as well. The gates add one level
to the clock tree, but the tree below each gate is rebuilt for its own
flops, so no level is shared with the datapath branch that could be saved.
The hold cells of the routed repair are counted in the run record, since
they toggle with their data.

Transition limits
-----------------

Every level and mode holds data edges to 0.75 ns and the clock networks of
``core_clk`` and ``ring_clk`` to 0.25 ns, at the slow corner. The SDC of each
level and mode sets them with ``set_max_transition`` on the design and, with
``-clock_path``, on both clocks. Where a Liberty pin sets a tighter limit, the
timer takes that one.

.. list-table::
   :header-rows: 1

   * - Pins
     - Limit (ns)
     - Set by
   * - Data pins and ports
     - 0.75
     - SDC, on the design
   * - Clock network, register and SRAM clock pins included
     - 0.25
     - SDC, on ``core_clk`` and ``ring_clk``
   * - SRAM inputs (address, control, mask, data, clock)
     - 0.5952 (0.476 typical, 0.38 fast)
     - SRAM Liberty
   * - Any other cell input or output
     - 2.5074
     - cell Liberty

The cell library gives no design limit of its own. Its
``default_max_transition`` and the ``max_transition`` of 199 cell inputs are
both 2.5074 ns, which is simply the last input transition of its delay tables
(0.0186, 0.0966, 0.174, 0.3294, 0.6408, 1.263 and 2.5074 ns). Its setup and
hold tables have only four points (0.0186, 0.516, 1.263 and 2.507 ns). After
an edge near the end of the tables, the next gate is about four times slower
than after a sharp one. Release 1.0 had edges of 1.03 ns (an ``o21ai_1`` in the cutoff
search), 1.54 ns (a ``nor3_1`` on a path across a partition edge) and, before
the top's last repair, 2.13 ns (a ``nor4_1``) on its worst paths.

We took the data limit as about a tenth of the 137 MHz grade's 7.299 ns period, and keep it at 160 MHz. An edge of
0.75 ns still costs time, but the cost stays bounded. A ``nand2_1`` driving
39 fF at the slow corner takes 0.24 ns after a 0.1 ns input edge, 0.50 ns
after 0.64 ns and 0.69 ns after 1.26 ns, and the setup time of an
``sdfrbpq_1`` grows from 0.39 ns at a 0.52 ns data edge to 0.51 ns at
1.26 ns (with a 0.52 ns clock edge). The SRAM inputs keep their own, tighter
limit of 0.5952 ns, which is the end of the SRAM's tables.

The clock limit is a third of the data limit. Sign-off holds register clock
pins to 150 ps at the typical corner. On the trees of release 1.0 a clock edge
at the slow corner is 1.5 times as slow as at typical (0.176 against 0.118 ns
at the top's slowest register clock pin), so 150 ps at typical comes to about
0.225 ns at slow. The tree builder aims at 0.2 ns at register clock pins.
The 0.25 ns limit then leaves room for routing and also bounds the tree's
inner nets, which no other limit covers. The SRAM clock pin's own limit of
0.5952 ns lies far above.

``ring_clk`` gets the same limits. Its 50 ns period would allow slower edges,
but its registers are the same cells, and the ring's held copies are read on
``core_clk`` within one core period. The scan shift mode keeps the functional
limits because the layout is the same.

Repair margin
~~~~~~~~~~~~~

The flow repairs to its own extraction, and sign-off judges on its own,
which reads the slow corner with about 12% more capacitance. On release
1.1's routed layouts, timed again on both extractions at the slow corner
(``runs/timing-1.1.rst``), sign-off's read the worst edges slower by these
factors:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Data
   * - partition
     - 1.001 (0.1900 to 0.1901 ns)
     - 1.128 (0.5763 to 0.6499 ns)
   * - top
     - 1.145 (0.2472 to 0.2830 ns)
     - 1.123 (0.6305 to 0.7081 ns)

An edge that meets its limit on sign-off's extraction therefore needs
1 - 1/1.145 = 12.7% in hand on the flow's. The flow's last repair, in the
ECO stage, keeps 15% of both limits in hand, clock nets included, so clock
edges are repaired to 0.2125 ns and data edges to 0.6375 ns. In 1.1 the top's
worst clock net missed that target because its driver was already the
largest buffer (``buf_16``) and its five loads spread over 1.76 mm. From
1.2 on, a clock driver over the target that is already the largest of its
family gets one more ``buf_16`` halfway to the loads over the target, which
then drives them. From 1.4 the loads are grouped by the side of the driver
on which they lie (east, west, north or south, by the larger offset), and
each side gets its own ``buf_16`` halfway to its loads: on the first 1.4
top, one buffer for loads 1.26 mm east and 0.96 mm west of the driver stood
beside it and left a 2.2 mm net whose east end read 0.279 ns on sign-off's
extraction. A net is split once in each repair, and a buffer that the
repair itself added is not split in the same call, since its net carries no
parasitics until the next extraction; a split of an earlier stage may be
split again. A first try that put the new buffer at the loads themselves
left the long wire in front of it and split it again round after round. Bounding the distance between the tree's cells instead
(``-distance_between_buffers 400``) was tried on the 1.2 top: the builder
could not keep the bound across the partitions, the setup slack fell from
1.606 to 1.025 ns, and a ``buf_16`` was still stuck at 0.253 ns.

The worst edges are reported from timing on sign-off's extraction
(``make check-transitions``), since sign-off's own slew report holds clock
pins to the data limit of 0.75 ns and not to the SDC's clock-path limit.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released by
a ``tcs_reset_sync`` in their own domain at each level. Every flip-flop has an
asynchronous reset. The core reset clears the crossing index, so the first
crossing after it has index 0.

A load request is dropped when the core domain sees the ring reset through its
own ``tcs_sync`` before the request is issued. An issued load runs to the end,
and the shift stages are cleared after it (see Configuration load).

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
   * - ``load_active`` from crossing control
     - the shift stages' reset synchronizers
     - reset: holds off the assertion of the stages' reset, released by a
       two-stage synchronizer on ``ring_clk``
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
     - 3.0 ns to the link register
   * - ``crossing_start``, ``crossing_index``, ``config_load``,
       ``datapath_enable``, ``cutoff_*``
     - ``core_clk``
     - 3.5 ns in
     - 3.5 ns from the top register
     - 2.5 ns
   * - ``hist_*``, ``packed_*``
     - ``core_clk``
     - 4.3 ns out
     - 4.3 ns to the pair merge registers
     - 1.7 ns from the register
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
     - 2.5 ns
   * - ``core_rst_n``, ``ring_rst_n``, ``load_active``
     -
     - 1.5 ns to the synchronizers
     - 4.5 ns from the west pins
     -

The partition's share is the 6.25 ns period less the budget and the 0.25 ns
setup uncertainty. We split each path from the 137 MHz grade's layouts, timed
at 6.25 ns before any change (the 1.4 timing record), and timed the split
again on the compact layouts of release 1.5 (``make timing-groups``, flat top
at the slow corner, the flow's extraction). Every path still fits both shares
with room, so the budgets stand:

.. list-table::
   :header-rows: 1

   * - Path
     - Top's share, used of budget
     - Partition's share, used of budget
   * - links into the link registers (partition alone)
     - port buffer and wire
     - 0.76 of 3.0 ns
   * - crossing control to partition 3 (``crossing_index``)
     - 2.96 of 3.5 ns
     - 1.49 of 2.5 ns
   * - ``packed_count`` to the west pair merge
     - 4.03 of 4.3 ns
     - 0.72 of 1.7 ns
   * - west pins to partition 3's reset synchronizers
     - 2.57 of 4.5 ns
     - 0.47 of 1.5 ns

The links enter the top on its south edge directly below the partition's own
link pins. The top adds only a port buffer and about 25 um of wire, for which
we allow 0.4 ns on top of the top's 2.6 ns, so the partition sees 3.0 ns. The
worst link path took 0.77 ns inside the partition.

Crossing control sits at the west end of the top strip, and
``crossing_start`` has to reach partition 3 at the east end, about 3.5 mm
away, in the same cycle. The register and the buffered wire took 3.06 ns of
the top's 3.5 ns, and the partition 1.35 ns to its clock gates, whose clock
arrives about 1 ns ahead of the registers' mean. The enable and the cutoff
entries come from registers nearer the partitions and take the same budget.

The histograms and packed lists go the other way, to the pair merges above the
channels between partitions 0 and 1 and between 2 and 3. Here the top does
most of the work: the wire and the adders or the list merge before its
register took 4.56 ns on the worst path, while the partition drives
``packed_count`` 0.78 ns after its clock. The 137 MHz grade gave the top
3.5 ns, which only held because the partition left most of its 3.55 ns
unused. At 6.25 ns the top takes 4.3 ns and the partition keeps 1.7 ns.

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
core cycle from the top's west pins to every synchronizer. One cycle keeps a
ring update within the one-crossing uncertainty that the interface allows and
lets the core domain see a ring reset within three cycles. Of the 6.0 ns that
the cycle leaves after uncertainty, the top takes 4.5 ns and the partition
1.5 ns, and each level is bounded by its own share. On the 137 MHz grade's
layouts the west pins reached partition 3's synchronizers in 2.23 ns, of which
0.68 ns lay inside the partition.

Floorplan
---------

rize-tcs is laid out as one hardened partition, placed four times in a row
along the south edge of the top, with the top's own logic in a strip along the
north edge. Links enter every partition from the south, and the histograms,
packed cells and cutoff entries leave and return through its north edge. The
outline of both levels is derived from a release's netlists, as shown below,
and is a fixed setting of the layout for that release, so that chip
integration can plan around it. A later netlist of the same release changes
the utilization and not the outline.

Release 1.5 is the compact derivative of release 1.4, for a chip that has
less room for the block. It keeps 1.4's RTL, clocks and ports, and both
outlines are derived anew to be at least 10% smaller. The partition die must
stay within 685,000 um2 and the top's within 3,500,000 um2.

The one requirement that release 1.5 changes is the partition's start
utilization. Its partitions start at about 61.6% instead of 52%, and only in
the compact configurations (``tcs_partition_compact`` and
``tcs_top_compact``). At 52%, release 1.4's netlist (234,582 um2 of cells
with scan flops, 151,467 um2 of SRAMs and 11,960.5 um2 of spares) needs a core
of about 765,400 um2, which is more than the whole partition die goal.
Releases 1.3 and 1.4 keep 52% and are built from their own commits
(``make signoff-1.3``, ``make signoff-1.4``). Every other floorplan
requirement stands: the 5:2 outline with the partitions in a row, links south
in partition order, lanes north, ring and strobe west, channels of at most
30 um, Metal1 to TopMetal1 in the partitions and the TopMetal2 supply at the
top. So do all of 1.4's timing, power, IR, idle, latency and throughput
targets.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.4
   * - Partition start utilization (band)
     - 61.6% (58 to 64%)
     - 52% (50 to 54%)
   * - Partition die
     - 704.64 x 945.00 um (665,885 um2)
     - 749.28 x 1016.82 um (761,883 um2)
   * - Top die
     - 2939.04 x 1175.58 um (3,455,077 um2)
     - 3118.56 x 1247.40 um (3,890,092 um2)

The partition die is 12.6% smaller and the top 11.2%. Layout figures of
release 1.5 on this page come from the layouts built at commit 61546fe.

Partition
~~~~~~~~~

Outline
^^^^^^^

We count every flop of the netlist as its scan twin, because the scan stage
swaps them right after the floorplan, and add the three SRAMs and the spares.
Release 1.4's netlist comes to 398,010 um2, which at 61.6% needs a core of
646,120 um2. The core keeps a height of about 1.34 times its width, which
makes the top come out at 5:2 with a strip of about 200 um (see Top). That
gives a height of 930.5 um, taken as 246 rows of 3.78 um (929.88 um), and a
width of 694.84 um, rounded up to 1,448 sites of 0.48 um (695.04 um). The die
adds margins of about 4.8 um, in whole sites east and west and whole rows
south and north.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area with scan flops
     - 234,582 um2 (1,863 flops)
   * - SRAM area
     - 151,467 um2 (three macros)
   * - Spare area
     - 11,960.5 um2 (see Spare cells)
   * - Core
     - 695.04 x 929.88 um from (4.80, 7.56), 1,448 sites by 246 rows
       (646,306 um2)
   * - Margins
     - 4.80 um east and west (10 sites), 7.56 um south and north (two rows)
   * - Die
     - 704.64 x 945.00 um (665,885 um2)
   * - Utilization
     - 61.6%

The utilization is the figure that the floorplan check reports for each
netlist on this fixed core, counted in the same way, and it must stay within
a band of 58 to 64% (see Checks). The floorplan stage's own report gives
59.7%, because the spares are added only after placement. The band is set by
how far a later netlist can move on an outline that no longer changes.
Release 1.1's clock gates, for example, took 16,740 um2 out of the partition,
which is 2.6 points of this core.

The clock tree, repair and hold cells come on top of the start figure. Cells
and SRAMs after the ECO stage must stay at most 68% of the core, and the
repair stages keep their cap of 70% (``-max_utilization 70``). On the
compact layout the cells and SRAMs take 62.2% after global placement, 64.0%
after detailed placement, 66.4% after the clock tree and 66.8% from global
route on, which is 1.2 points (about 7,800 um2) under the budget. There is
little room above the start, so every stage report gives the figure
(``utilization_pct``), and a higher cap needs a written reason.

SRAM columns
^^^^^^^^^^^^

Each ``RM_IHPSG13_1P_64x64_c2_bm_bist`` has all its signal pins on one long
edge. We turn the macros a quarter, so they stand 64.36 um wide and 784.48 um
tall, and place them as columns on the partition's outer side (the west side as
drawn), flush with the top of the core. Bank 0 of the buffer goes to column A,
bank 1 to B and bank 2 to C. The orientation of each column is found by placing
the macro and looking at which side its pins end up on, so the script does not
depend on how the LEF is drawn.

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Orientation
     - Pins face
   * - A
     - 4.80 (the west core edge)
     - R90
     - east, into the channel
   * - B
     - 120.00
     - R270
     - west, into the channel
   * - C
     - 189.60
     - R90
     - east, into the logic

The channel between A and B is 50.84 um wide and holds rows for the read
registers and hold cells of both columns. B and C stand back to back, 5.24 um
apart, with no rows between them. Every macro keeps a 4 um halo free of rows.
The columns run from y = 151.20 to 935.68 um, and column C's halo ends at
x = 257.96 um. The logic region east of the columns is 441.88 um wide
(410,895 um2, against 487,347 um2 in release 1.4). The band below the columns
is 143.64 um tall, against 215 um in 1.4, and holds the link input and the
router's crossbar, which global placement pulls there (see Placement and
timing).

Pins
^^^^

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``link_data`` (128)
     - south
     - Metal2
     - bit order from the west, one pin in the middle of each of 128 equal
       slots between corner spaces of 15 um, (704.64 - 2 x 15) / 128 =
       5.27 um apart
   * - ``hist_*``, ``cutoff_*``, ``packed_*`` (351)
     - north, east of the middle
     - Metal4
     - from x = 689.64 um westward to 353.64 um, exactly 0.96 um apart
   * - clocks, resets, crossing, enable, ring, scan (29)
     - north, west of the middle
     - Metal4
     - from x = 350.4 um westward to 266.4 um, 3.0 um apart

The data buses sit on the east half as drawn. Partitions 1 and 3 are mirrored
at the top, so in every pair the buses of both partitions face the channel
between them, under the pair merge and above the top's low-density rows. The
east half of the north edge is 352.32 um long, and the 351 data pins need
350 x 0.96 = 336.0 um. With 1.4's corner space of 20 um, four
``packed_cells`` pins would land west of the middle (352.32 um), so the corner
space is 15 um. The pitch of 0.96 um is two Metal4 tracks, so the placer's
snap to the tracks moves every data pin alike.

The control and scan pins start 1.9 um west of the middle and end 8.4 um east
of column C's halo. Every pin lies on the track of its layer nearest its
planned place, within 0.24 um, so the link pins stand 5.28 um apart with
three steps of 4.80 um. No pin stands over a macro or its halo.

Power grid
^^^^^^^^^^

The partition routes signals on Metal2 to TopMetal1. Its grid is:

* Metal1 rails, 0.44 um, on every row;
* TopMetal1 straps, 4 um wide, VDD and VSS each every 25.2 um, joined to the
  rails by via stacks. These straps are the partition's supply pins;
* one Metal5 strap over every Metal4 supply bar of each SRAM.

Turned a quarter, the SRAM's Metal4 bars (``VDD!``, ``VDDARRAY!`` and
``VSS!``, 2.81 um wide, every 5.62 um, alternating) run east to west, parallel
to Metal5. The flow reads the bars of each placed macro and draws a Metal5 strap
of the same width exactly over each one, with Via4 down to the bar. The
TopMetal1 straps cross them, so the pitch must be at most half a column's
width (32 um) for every column to be crossed by at least two straps of each
net. ``VDD!`` and ``VDDARRAY!`` both connect to VDD. The compact core carries
55 TopMetal1 straps.

Metal5 carries no supply outside the SRAMs. Straps there, parallel to the
rails, left bands of rails without a via to TopMetal1 (the grid generator's
PDN-0178), and Metal5 is more useful for signals. The partition's share of
the static IR limit is 2.0%.

Top
~~~

Outline
^^^^^^^

The top's outline is the smallest 5:2 rectangle in whole rows that holds the
four partitions. Its height must hold the south margin, a partition, a strip
of at least 200 um and the north row that the core leaves out, 26.46 +
945.00 + 200 + 3.78 = 1175.24 um, or 311 rows (1175.58 um). Its width must
hold the row of partitions, 4 x 704.64 + 3 x 29.76 = 2907.84 um, with side
margins of at least 10 um, 2927.84 um in all, and 2.5 times the height gives
2938.95 um, rounded up to 6,123 sites of 0.48 um (2939.04 um), so that the
rows and the narrow supply straps reach the east edge. The row of partitions
is centred on the site grid, and the strip takes the rest of the height. The
core is the die less one row along the south and north edges (from y = 3.78
to 1171.80 um), because the Metal1 rails are centred on the rows' edges and
the outer ones would otherwise stand 0.22 um outside the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Partition
     - 704.64 x 945.00 um
   * - Partition x, orientation (from the west)
     - 15.36 R0, 749.76 MY, 1484.16 R0, 2218.56 MY, all at y = 26.46 um
   * - Channels
     - 29.76 um (three)
   * - South margin
     - 26.46 um (seven rows, six of them in the core, for the link port
       buffers)
   * - Side margins
     - 15.36 um west, 15.84 um east
   * - Strip
     - 200.34 um in the core
   * - Die
     - 2939.04 x 1175.58 um (5:2, 3,455,077 um2)

The floorplan places the row from the size in the partition's abstract and
stops with an error when the row with its channels and side margins is wider
than the die, or the south margin, partition and strip are taller.

Partitions 0 and 2 are placed as drawn and 1 and 3 mirrored about the vertical
axis (MY). Rows are kept only in the south margin and the strip: the channels
and side margins hold no cells, which would otherwise need supply straps of
their own. Routing obstructions on Metal1 to TopMetal1 cover every partition
(1 um inside its edge, so that its pins stay reachable), so the top's signals
never cross a partition. The three rows of the strip above each partition's
bus pins take cells at 30% density at most. At full density the router
detoured nets from the pin rows by up to 1 mm, and repeated slew repair on
the routed top still left four edges over the limit.

Strip
^^^^^

The strip keeps 1.4's height of 200.34 um and the same cells, and it is 5.8%
narrower. The paths between the partitions and the strip get shorter with
the partitions.

The units of the top are placed freely in the strip, which pulls each one
between the partition pins and the registers it joins. Release 1.0 kept each
unit's registers in a region of the strip, found by the prefix of their
instance names, but the scan stage replaces every flop by a new instance,
which left the regions empty, so 1.0 was in fact placed without them. In 1.1
the new clock gates kept their regions through the scan stage, and the strip
less those regions drove about 1,700 cells into the south margin, where global
route overflowed 8,997 gcells. With the regions carried through the scan
stage, the registers held in them overflowed 23,000 gcell edges at global
route. The flow therefore makes no regions.

The lane pins still follow a band of the strip above the middle channel, as
wide as the cells of ``u_cutoff`` and ``u_frame`` need at 45% density over
the strip's height: 987 cells, from x = 1201.44 to 1736.64 um.

Pins
^^^^

Each ``link_data`` pin lies on the south edge directly below the partition pin
it feeds, found from the placed instance, so the links come in partition order
and, within a mirrored partition, in its mirrored bit order. The 225 lane pins
(``lane_strobe`` first) are spread over the width of that band on the north
edge, 1.92 um apart on Metal4 (x = 1254.24 to 1684.32 um), so that the lane
registers reach them upwards. Packed at 1.44 um, they drew the lane wires
along the north edge, where a trial global route found the strip's worst
congestion. Clocks, resets, strobe, counter reset and ring are on the west
edge and the scan ports on the east edge, on Metal3, 4 um apart from 20 um
below the north corner.

Power grid
^^^^^^^^^^

TopMetal2 straps, 10 um wide with VDD and VSS each every 50.4 um, run across
the whole die and over the partitions, where TopVia2 joins them to the
partitions' TopMetal1 straps. They end on the west and east die edges, where
chip integration feeds the block, and the top's IR analysis takes its sources
near their ends (see Checks). The compact die holds 24 straps of each net,
the two 2.5 um wide pieces that the grid generator leaves in the south margin
included. Metal1 rails in the south margin and the strip reach TopMetal2
through TopMetal1 straps, 4 um wide every 50.4 um. One VDD and VSS pair of
TopMetal1 straps also runs down the middle of each channel. Without them the
strip's grid and the south margin's grid were cut off from the straps over
the partitions, because TopMetal2 runs parallel to both. The grid generator
warns (PDN-0110) where a TopMetal2 strap only grazes the end of a partition
strap; these spots need no via.

Spare cells
~~~~~~~~~~~

From release 1.2 both levels carry spare cells, so that a logic or timing fix
found after the base layers are made can be built by a metal-only change. A
metal-only change adds no cell, so every gate, register, buffer and delay
cell that such a fix needs must already stand near the logic it changes.

Capacity and mix
^^^^^^^^^^^^^^^^

The spares stand in clusters. A change of about 40 gates and 8 registers in
one region, with the buffers and delay cells that its timing and hold repair
needs, is built from the clusters nearest to it: four neighbouring clusters
(a 2 x 2 window of the grid, about 221 x 266 um in the partition's east
field) hold 8 flops, 52 gates (20 of them inverters and buffers), 4 delay
cells and 4 clock gates. Every type is a kit cell that the design already
uses, the flop is the design's scan flop with asynchronous reset, and the
clock gate is the cell behind ``tcs_clock_gate``.

.. list-table::
   :header-rows: 1

   * - Type
     - Cell
     - Per cluster
     - Area (um2)
   * - ``inv``
     - ``sg13g2_inv_1``
     - 3
     - 16.33
   * - ``buf``
     - ``sg13g2_buf_2``
     - 2
     - 18.14
   * - ``nand2``
     - ``sg13g2_nand2_1``
     - 2
     - 14.52
   * - ``nor2``
     - ``sg13g2_nor2_1``
     - 2
     - 14.52
   * - ``aoi21``
     - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - ``oai21``
     - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``xnor2``
     - ``sg13g2_xnor2_1``
     - 1
     - 14.52
   * - ``dly``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - 16.33
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``
     - 2 (1 in the A-B channel)
     - 127.01
   * - ``icg``
     - ``sg13g2_slgcp_1``
     - 1
     - 30.84
   * - ``tiehi``, ``tielo``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - 14.52
   * - hook-up ties
     - ``sg13g2_tielo``
     - 5
     - 36.29
   * - cluster
     -
     - 
     - 339.29 (275.79 with one flop)

The spare ``tiehi`` and ``tielo`` give a change its constants. The hook-up
ties hold the other spares' inputs; the kit's Liberty limits every net to a
fanout of 8, so a cluster's 38 inputs (33 with one flop) take five.

Regions and reach
^^^^^^^^^^^^^^^^^

Each level's standard-cell area is cut into regions, and each region gets a
grid of clusters, one at the centre of each column and row
(``spare_regions`` in the level's layout settings). The reach is the
distance, straight, from a register to the centre of the nearest cluster
that holds every type. The grid gives the geometric reach below, the worst
distance from a point of the region to its nearest cluster centre; the spare
check measures the real one on the final layout, register by register, after
legalization has spread each cluster, and fails beyond the region's limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
     - Extent (um)
     - Grid
     - Pitch (um)
     - Geometric reach (um)
     - Measured reach (um)
   * - partition
     - east field, from column C's halo to the core's east edge
     - 257.96 to 699.84 x 7.56 to 937.44
     - 4 x 7
     - 110.47 x 132.84
     - 86.4
     - 84.4
   * - partition
     - south band, under the SRAM columns
     - 4.80 to 257.96 x 7.56 to 147.20
     - 2 x 2
     - 126.58 x 69.82
     - 72.3
     - 69.5
   * - partition
     - A-B channel, between the halos of columns A and B
     - 73.16 to 116.00 x 155.20 to 931.44
     - 1 x 4
     - 42.84 x 194.06
     - 99.4
     - 97.8
   * - top
     - north strip, above the pin-escape rows
     - 0 to 2939.04 x 985.20 to 1171.80
     - 22 x 2
     - 133.59 x 93.30
     - 81.5 (90.0 from the pin-escape rows)
     - 82.8
   * - top
     - south margin, under the partitions' halo
     - 0 to 2939.04 x 3.78 to 24.06
     - 16 x 1
     - 183.69 x 20.28
     - 92.4
     - 84.1

The limit is 105 um in every region, about 100 um with 5 um for the spread
of a legalized cluster (``spare_reach`` in the settings). The measured reach
is that of the final compact layouts (``make check-spares``).

No spare stands in the channels between the partitions, in the pin-escape
rows above them, or in an SRAM halo. The channels and side margins of the
top have no rows, and the top's registers lie in the strip and the south
margin only (2,218 and 19 of them on the compact layout). Of the strip's, 91
stand in the pin-escape rows, at most 8.1 um below the north strip region,
and the check takes them to its clusters.

The A-B channel holds the read registers of columns A and B. Its nearest
clusters would otherwise lie in the east field, about 220 um east of the
channel, and in the south band, up to about 820 um below its north end. The
channel's rows carried 19,860 um2 of cells in 33,587 um2 of rows in release
1.1 (59%, the SRAM pins' nets and the write data's hold cells), so the
channel gets its own column of four clusters, 1,103 um2 together, which
raises its row use by 3.3 points. Their clusters hold one flop each, to stay
within the budget below. A change of 8 registers in the channel takes four of
them from its own clusters and the rest from the south band's northern
clusters or the east field's western column, at a reach of up to about
230 um; a register there costs that much more wire, which a metal-only
change of a few registers can afford.

Budget
^^^^^^

The partition's spares take at most 12,000 um2 (``spare_budget_um2``). Its
36 clusters take 32 x 339.29 + 4 x 275.79 = 11,960.5 um2, or 1.9 points of
the compact core, and they are part of its start utilization of 61.6%. The
top's 60 clusters take 20,357.6 um2 of its own rows, within a budget of
24,000 um2. Both levels carry release 1.2's mix and budget unchanged. The
floorplan check counts the spare area into the utilization that it reports
(see Checks).

Naming and hook-up
^^^^^^^^^^^^^^^^^^

Every spare cell and net starts with ``spare_``. A spare is
``spare_cNN_TYPE_I`` (cluster ``NN``, numbered region by region and row by
row in the order of the table above, type and index), and a hook-up tie is
``spare_cNN_tie_K``, driving the net ``spare_cNN_tie_K_lo``. Every input of
a spare, the flop's clock, reset, data, scan data and scan enable and the
clock gate's clock, enable and test enable included, is tied low by its own
cluster's hook-up ties; a spare flop is therefore held in reset. Every
output is left open. Spare flops join no scan chain and spare cells no clock
tree.

Flow
^^^^

The spares are added after the scan chains are stitched
(``flow/spares.tcl``, checkpoint ``place/spares.odb``), each cluster's
cells in rows of about 30 um centred on its grid point, and detailed
placement legalizes them with the rest, before the clock tree. The gates,
ties and tie nets are dont_touch from the start; the spare flops only from
the clock tree stage on, since a dont_touch flop stops the tree builder.
Every step that walks clock gates, clock pins or scan flops skips the
prefix: the clock gate mover of detailed placement, the stitcher and its
clock-root trace, and the stage checks, which count the spare flops' tied
clock pins apart from unclocked registers.

Metal-only change path
^^^^^^^^^^^^^^^^^^^^^^

A metal-only change keeps every cell, its place and orientation, and the
fill, so it keeps every layer up to and including ``Cont``: the wells,
``Activ``, ``GatPoly``, the implants and the contacts. It may touch the
routing and its vias, ``Metal1`` to ``TopMetal1`` and ``Via1`` to
``TopVia1``. The supply grid (the ``Metal1`` rails and the ``Metal5``,
``TopMetal1`` and, at the top, ``TopMetal2`` straps) and the pins stay as
they are. The stage (``flow/metal_eco.tcl``) starts from a routed base
rebuilt from a release's commit, applies a change file that names the
spares to use and the connections to make and cut, routes only the changed
nets, and the level's sign-off then compares the result with the base in
its frozen check.

Scan chains
~~~~~~~~~~~

Every flop is swapped for its scan twin (``sg13g2_dfrbpq_1`` to
``sg13g2_sdfrbpq_1``) after the floorplan, with its scan input on its own output
and its scan enable on ``scan_en`` until the chains are stitched. After global
placement the flops are sorted by the clock port that their clock pin traces
back to, through buffers and clock gates. Each clock's flops are cut into equal
strips from west to east, one chain a strip, and each chain runs down the west
half of its strip and back up the east half in bands of 20 um, so both of its
ends lie near the north edge. A chain whose last flop would be a synchronizer's
first stage, or a flop that drives a port, ends on another flop of its strip
instead. The scan outputs' tie
cells and buffers are removed.

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Clock
     - Flops
   * - partition
     - 0, 1, 2
     - ``core_clk``
     - 540, 540, 539
   * - partition
     - 3
     - ``ring_clk``
     - 244
   * - top
     - 16, 17, 18
     - ``core_clk``
     - 713, 713, 712
   * - top
     - 19
     - ``ring_clk``
     - 8

Placement and timing
~~~~~~~~~~~~~~~~~~~~

Global placement is timing driven, at a target density of 0.62 in the
partition and 0.5 at the top, followed by repair of slew, load and fanout. After
the chains are stitched, detailed placement repairs the design again, then
setup, and legalizes. Timing is read at the slow corner with placement
parasitics, ideal clocks, the SDC's uncertainty and the 5% derates.

In the compact partition the logic region fills its rows to about the
density target, and its south end is where the router's crossbar crowds. The
partition's one recorded global-route overflow, in release 1.0, lay among
the router's multiplexers there, at about (403, 130) um. Global placement therefore
runs with a partial placement blockage of 40% over that end of the logic
region (x = 257.96 to 699.84 um, y = 7.56 to 151.20 um, up to the foot of
the SRAM columns, ``place_blockages`` in the settings). It pulls the link
input and the crossbar west into the band under the columns. The blockage is
removed right after global placement, because the detailed placer treats a
partial blockage as a full one, and on the first try it emptied that end of
the region.

A trial of the same netlist without the blockage also routed globally
without overflow, but gcells of the south end at about x = 300 to 500 um and
y = 43 to 130 um reached 90% of their capacity or more. With the blockage
they stay at 60 to 80%. ``make congestion_map LEVEL=tcs_partition`` writes a
text map of a level's last global route. Global route of the compact
partition found no overflow, with setup at +0.276 ns and hold at +0.062 ns.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Utilization
   * - partition
     - global placement
     - 0.244
     - 0.000
     - -0.690
     - 62.2%
   * - partition
     - detailed placement
     - 0.239
     - 0.000
     - -0.692
     - 64.0%
   * - top
     - global placement
     - -1.347
     - -8.749
     - 0.247
     - 85.3% (with the partitions)
   * - top
     - detailed placement
     - 0.981
     - 0.000
     - 0.247
     - 85.9%

The figures are those of the compact layouts at commit 61546fe. The target
for the first placement is a WNS of -0.365 ns or better. The partition meets
it at both stages and the top after detailed placement, but the top's figure
after global placement is not stable. On release 1.4's outline it moved between
-3.445 and +0.447 ns from run to run as the scripts, netlists and partition
views changed, while detailed placement always met timing. On the compact
top the worst path after global placement runs from partition 0's
``packed_count`` into the west pair's list merge, where an ``a221oi_1``
drives 76 fF with a 1.52 ns edge, and the repair of detailed placement
clears it.

The partition's worst path after both placement stages is the read of SRAM B
(5.42 ns access, derated) straight into its read register. The hold misses
in the partition are the write data into the SRAMs' ``A_DIN`` pins, which
need about 1 ns of hold. They are left for hold repair behind the clock tree.

Detailed placement first moves every clock gate to the middle of the flops
and gates that it clocks. The placer does not weigh the gated clock nets, so
it left each gate where its enable pulled it, up to 430 um from its branch,
which the gate then drove at 0.32 ns.

The flow repairs slew and load to these limits at every stage. Placement
and the clock tree stage repair to the limits themselves, and the repair on
global routes keeps 20% of each limit in hand. The ECO stage repairs slew
and load once more on the extracted route with 15% in hand, because sign-off
extracts the slow corner with 12% more capacitance than the flow does.
Hold is repaired to a margin of 0.1 ns behind the clock tree and on the
global routes. The ECO stage on the extracted route repairs only ends under
0.03 ns, because the flow's extraction read hold 0.013 ns worse than
sign-off's in release 1.0, and a repair to the full margin there padded
hundreds of ends that already met it (359 cells in the partition and 948 at
the top on the first gated layouts). The hold cells of the ECO and their
wires can leave slow edges behind, so
slew and load are repaired again after the hold and setup repair, and up to
two more rounds on the new extraction keep 30% and 45% in hand while any
edge is still over its limit.

Two kinds of net need more than the plain repair. The tree builder sizes
the clock trunks on placement estimates, and some long trunks in the top's
crowded Metal5 extract at nearly twice that capacitance. After the global
route and again in the ECO stage, the driver of each clock net over its
limit, less the margin, therefore moves up one size. The nets of
``scan_mode`` and ``scan_en`` are held constant by case analysis in both
modes, so the timer gives them no slew, but sign-off measures them. Their
case analysis is lifted for every repair of slew and load and for the slew
report.

Each stage report gives the worst data and the worst clock transition at the
slow corner, each with its limit (``slew_data_ns``, ``slew_data_limit_ns``,
``slew_clock_ns``, ``slew_clock_limit_ns``), and the number of pins over
their limits (``slew_violations``). Before the clock tree is built,
``slew_clock_ns`` reads ``ideal``.

The wire estimates use the per-unit resistance and capacitance of the OpenROAD
flow scripts' IHP SG13G2 platform, which were fitted to extracted layouts. All
figures here rest on those estimates, and the top's on the partition's timing
view written from the placed partition with ideal clocks.

SRAM clock branches
^^^^^^^^^^^^^^^^^^^

The tree builder clusters sinks by place, and it grouped each SRAM's clock
pin with registers far from the macro. The macro clock then came about
0.2 ns after its read register's (slow corner, derated). A late macro clock
takes that time straight off the SRAM read, the tightest path of the
partition, which release 1.4 signed off at +0.040 ns.

After the tree is built, ``flow/cts.tcl`` gives each macro a clock branch of
its own. It traces the macro's ``A_CLK`` and the clock pin of its read
register (the register that ``A_DOUT[0]`` reaches through repeaters) back
towards the root, takes the last net that both paths share, and drives
``A_CLK`` from one ``sg13g2_buf_8`` on that net, placed at the net's driver.
Tree buffers left without a load are removed (five in the compact
partition). Because the branch leaves the tree where the register's path
does, the shared part of the path keeps its pessimism credit, which was
0.108 ns on 1.4's read. A branch taken from the root would lose that credit.
The top has no SRAMs, so its settings name no buffer.

On the final compact partition, with the flow's extraction at the slow
corner, the macro clocks arrive 0.56 to 0.72 ns before those of their read
registers, and the reads of banks 0, 1 and 2 have +0.71, +0.78 and +0.83 ns
of setup slack. The early macro clock also eases hold into the macros: hold
repair behind the tree adds 265 buffers, where a build without the branches
added 443. The writes into the macros keep at least 4.06 ns of setup slack,
and +0.07 ns of hold at the fast corner.

Checks
~~~~~~

Every stage fails, with a short report beside its checkpoint, when the SDC
warns while it is read (a pattern that matches nothing), when an endpoint is
unconstrained, when a macro is unplaced, off the manufacturing grid, outside
the die or overlapping another, or when a supply pin has no net or a supply
net is not connected through the grid. Each of these was seen to fail on a bad
input: a pattern that matched no port, outputs without a delay, two SRAMs
placed on top of each other, the netlist before the supplies were connected,
and the first grid whose SRAM columns were left unconnected.

The floorplan check (``scripts/check_floorplan.tcl``, run by
``make check_floorplan``) reads a placed DEF, the floorplan's DEF and the
level's settings and holds them to the targets below. ``make
check_floorplan_selftest`` runs it on a partition spoiled by
``tests/cases/floorplan_bad.tcl``, the floorplan of a netlist grown by 400
flops (``tests/cases/floorplan_grown.tcl``) and settings from
``tests/cases/floorplan_bad_settings.tcl``, and fails unless the check reports
each spoiled item. Four more partition cases must each fail their own line:
the westmost data pin moved 6 um west of the middle
(``tests/cases/floorplan_data_pin_west.tcl``), the westmost control pin moved
over column C's halo (``tests/cases/floorplan_pin_over_halo.tcl``), the
compact floorplan held to release 1.4's target and band of 50 to 54%
(``tests/cases/floorplan_release_1_4_band.tcl``), and the grown netlist, at
65.5%, against the band of 58 to 64%. With ``LEVEL=tcs_top`` it runs the check on the placed top
with an outline one row taller in its settings
(``tests/cases/floorplan_bad_top_settings.tcl``). ``make signoff`` runs the
check and its failing cases at both levels on the final build, before the
sign-off runs.

The top's IR analysis takes its sources on the centre line of every
TopMetal2 strap, 1 um in from each end. ``make feed-points`` writes them into
``signoff/tcs_top.feed_points.toml`` from the final layout
(``scripts/feed_points.tcl``), and ``make signoff`` regenerates them and fails
when the committed file differs. ``make check-feed-points-selftest`` runs
that comparison on the points of release 1.0
(``tests/cases/feed_points_stale.toml``) and fails unless it fails there.

.. list-table::
   :header-rows: 1

   * - Target
     - Partition
     - Top
   * - Outline
     - die and core as in the settings
     - die and core as in the settings
   * - Utilization
     - the setting (61.6%) and the figure at the floorplan (cells with every
       flop as its scan twin, the spares of the placed layout and the SRAMs,
       over the core) both within the settings' ``utilization_band`` (58 to
       64%). Settings without a band of two ascending figures fail
     - the spares' area reported
   * - Keep-out
     - no cell within 4 um of an SRAM
     - no cell within 2.4 um of a partition
   * - Macros
     - three SRAMs turned a quarter, pins of A, B, C facing east, west,
       east, A on the west core edge, channel A to B at least 50 um, B and C
       back to back, tops within 10 um of the core edge
     - R0, MY, R0, MY from the west, channels at most 30 um, one row with a
       south margin of 20 to 30 um, 5:2 outline
   * - Pins
     - links south in bit order, all else north, data pins east of the
       middle, no pin over a macro or its halo
     - links within 1 um below their partition pins, lanes north, scan east,
       the rest west
   * - Layers
     - signals up to TopMetal1, supply pins on TopMetal1
     - signals up to TopMetal1, supply on TopMetal2, routing obstructions
       over every partition
   * - Scan
     - every flop a scan flop, chains 0 to 2 on ``core_clk`` and 3 on
       ``ring_clk``, every flop but the spares in a chain, no spare in a
       chain, no inversion, no chain ending on a synchronizer's first stage
     - chains 16 to 18 and 19, likewise

The selftests of both levels add a placed layout with a spare flop stitched
into a chain (``tests/cases/floorplan_spare_in_chain.tcl``) and one with a
real flop cut out of its chain
(``tests/cases/floorplan_flop_out_of_chain.tcl``).

*Spares.* ``make check-spares`` (``scripts/check_spares.tcl``) reads each
level's final DEF and settings and lists every spare with its type, place,
cluster and region. It fails an input not driven by a hook-up tie of its own
cluster, a loaded output, a spare whose scan pins reach a chain, a spare pin
on a clock net, a cluster short of a type of the mix, a spare area over the
level's budget, and a register farther than its region's reach from the
centre of a complete cluster; a missing file, a layout without spares or a
region without registers or clusters fails too. ``make
check-spares-selftest`` runs it on seven spoiled copies of the partition's
final layout, one for each kind (``tests/cases/spare_*.tcl``), and fails
unless each gives its own line naming the spoiled cell. The clock tree check
counts the spare flops' tied clock pins apart and fails one on a clock
(``tests/cases/spare_clock_on_tree.tcl``), besides a register without a
clock (``tests/cases/clock_pin_open.tcl``). The idle power check counts the
spares' open outputs apart from the drivers that must carry parasitics.

*Metal-only change.* Release 1.3 adds four checks for a change made on a
routed base. ``make check-base`` (``scripts/layout_digest.py``) digests each
level's final DEF without the lines before ``DIEAREA`` and its GDS read
through KLayout cell by cell, layer by layer and shape by shape, and fails
when a rebuilt base differs from the digests of the 1.2 release build
(``runs/release-1.2.digests``). Its selftest fails it on a GDS shape moved
by 5 nm, a DEF component moved by one site, a cut GDS and a missing DEF,
and passes a GDS written back unchanged. ``make check-masks``
(``scripts/compare_masks.py``) compares the changed top's GDS with the
base's layer by layer, partitions and SRAMs merged in, lists the layers that
differ, and fails on any difference in a layer below ``Metal1`` or a via
below ``Via1`` and on any cell or placement that changed; its selftest moves
a ``Cont`` shape, a ``GatPoly`` shape and an instance. With the change file,
``make check-spares-change`` exempts exactly the spare pins that the file
names, fails an untied input, a loaded output or a used spare that it does
not name and a spare that is not where the base has it, and reports per
region and type the spares left and the reach to a cluster whose mix is
still unused. Its selftest leaves a used spare out of the file, names a
wrong net and moves a spare. ``make check-wrap`` runs the patched bench's
wrap run on the patched RTL and the changed netlist, and its selftest must
see it fail on the 1.2 RTL and netlist with a frame numbered 3564 where 0 is
due.

*Transitions.* ``make check-transitions`` (``scripts/report_transitions.tcl``)
times each level's routed netlist at the slow corner on the sign-off
command's extraction and fails a clock pin over 0.25 ns or a data pin over
its limit (Transition limits, Repair margin). Its selftest holds the
partition's clocks to 0.15 ns and fails unless the check fails.

*Clock gate activity.* ``tests/gate_activity_tb.sv`` wraps the bench
(``tcs_tb``) and binds a monitor into the kit's gate cell inside every
``tcs_clock_gate``, so it finds all 73 gates of ``tcs_top`` both in the RTL and
in a flattened core. It rebuilds crossing control, the reset synchronizers and
the held enable from the bench's ports and ring image, and never reads a
signal inside the core. At every core edge each of the 68 gates on
``core_clk`` must pass exactly the edges of its load condition: the datapath
gates while the enable or the crossing after it lasts, the held copies of the
ring at the load edges (the top one edge after a load with a crossing and at
the edge of a load without one, a partition
one edge after a load without a crossing and three after one with a
crossing), and every other gate at its phase or stage of each taken crossing,
never while its level's datapath gate is closed. Each gate must also be open
at every edge of the core reset and, on a second copy of ``tcs_top`` in the
same file, under ``scan_mode``. The two shift gates on ``ring_clk`` are
checked for reset and ``scan_mode`` only.

In the workload run the check finds the idle and busy windows from the
bench's own steps, at the times that its FIGURE lines print (the idle
stretch is the 300 cycles after start-up, the busy one runs from the first
random cells to 20 cycles after the strobes stop). In the idle window no gate
may pass an edge; in the busy window every gate behind a datapath gate must
pass exactly one edge per taken crossing at each of its load offsets. After
each enable, the first crossing must reach each new gate at its own edges. A
failure prints ``BENCH FAIL gate-activity`` and ends the run with ``$fatal``.

``make check-gates`` runs it with ``+test=workload``, ``+test=enable``,
``+test=core_reset,load_idle`` and ``+test=ring_update,load_gap`` and also
requires the windows to equal the FIGURE lines of the same run. ``make
check-gates-selftest`` must see it fail, naming exactly the spoiled gates, on
a pack gate held open (``tests/cases/gate_pack_open.patch``), a window gate
that never opens (``tests/cases/gate_window_closed.patch``) and partitions
that copy the ring twice after a load without a crossing
(``tests/cases/gate_held_load_twice.patch``). The sign-off configurations of
both levels run the same four runs as an extra bench, so the check counts
towards the mutant and coverage bars; at a release only the bench binds.

Three more checks read the final layouts (``make layout-checks``), each with a
selftest that must fail on a case in ``tests/cases``.

*Flat timing.* We time ``tcs_top`` flat in OpenSTA, with the final partition
netlist and its SPEF in all four instances, the top's SPEF, and the nets that
cross a partition edge joined at the partition pin, so that no edge net loses
the wire of one side. Each mode runs at the slow and the fast corner in a
session of its own, with the SDC, the built tree's mean arrival, propagated
clocks and the 5% derates. The check fails when a driver with loads has no
parasitics, when the SDC warns, or when setup or hold slack is negative. The
selftest sets the core clock to 5 ns and must fail setup.

*Clock trees.* For each clock, at both corners, the check gives the arrival
range at the register and SRAM clock pins of the partition alone and of the
flat top, which is the insertion delay, and its spread, which is the skew,
gated branches included. We take the skew from the arrivals, because
``report_clock_skew`` reads far more on this design. No limit is set on
either figure, so the check fails when a clock is not propagated, a figure is
missing, or a register clock pin has no clock. The selftest opens the clock
pin of one link register.

*Partition row.* On the top the check (``make check-channels``) requires
four partitions in one row, channels between neighbours of at most 30 um,
and every link pin and link port on the south edge. On the partition it
reads the utilization setting, its band and the ECO budget from the
settings, and fails when the setting leaves the band or when the final cells
and SRAMs take more of the core than the budget of 68%. The selftest moves
the last partition 10 um east, and holds the final partition to a budget of
55% (``tests/cases/channels_tight_budget.tcl``).

*Pin plan.* ``make check-pins`` (``scripts/pin_plan.py``) holds the final
DEFs of both levels to ``flow/pins/plan.toml``. The plan gives each level's
die, each row of pins with its edge, layer, order and pitch, and the supply
straps with their layer, width, pitch and ends. It holds the data pins to
exactly 0.96 um and east of the middle, the control pins east of column C's
halo, and the lane pins inside their band at one pitch. At the top it also
gives the partitions' places and orientations, and each link pin must lie
within 1 um of the partition pin above it, read from the partition's
abstract. A pin may stand up to half a track from its planned place, because
the placer snaps it to a track. Both levels are checked before the target
fails, so one run shows every miss. ``make check-pins-selftest`` spoils
copies of the final DEFs with ``tests/cases/pins_spoil.py`` and must see the
check fail with the case's own line on each of ten: in the partition a data
pin west of the middle, two control pins swapped, a link pin on Metal3, a
missing scan pin, a die one site wider, a cut DEF and a missing DEF, and at
the top a link pin 1.44 um off its partition pin, a VSS strap moved by 4 um
and a VDD strap cut 100 um short. The final DEFs themselves must pass.
``make signoff`` runs the check and its selftest. It replaces release 1.4's
comparison with pin lists written from release 1.2's layouts, which the
compact outline no longer matches.

A trial global route of both placed levels, outside the flow, with half of
Metal2 and 30% of Metal3 to TopMetal1 held back, found 48 gcell edges over that
reduced capacity in the partition and 5,962 in the top's strip, mostly in
horizontal edges above the pair and cutoff regions. All of them lie within the
tracks that were held back. The routed layouts, their IR drop and their hold
at the fast corner are in the run records.
