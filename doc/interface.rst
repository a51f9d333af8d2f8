Interface
=========

rize-tcs is seen from outside through its ports, the register ring and the
frames on its lanes. This page gives everything that a testbench needs to
predict the lanes cycle by cycle from the link words, the strobes and the ring.
Numbers that verification needs are given here once. The specification
explains how the pipeline achieves them.

Top-level ports
---------------

Buses are flat vectors. Link ``l`` occupies ``link_data[32*l+31:32*l]`` and
lane ``j`` occupies ``lane_data[32*j+31:32*j]``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 160 MHz (6.25 ns) in releases 1.4 and 1.5, 137 MHz
       (7.299 ns) in release 1.3
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``crossing_strobe``
     - in
     - 1
     - core_clk
     - high in the first cycle of every crossing
   * - ``counter_reset``
     - in
     - 1
     - core_clk
     - clears the crossing number
   * - ``link_data``
     - in
     - 512
     - core_clk
     - 16 link words
   * - ``lane_data``
     - out
     - 224
     - core_clk
     - seven serializer lanes
   * - ``lane_strobe``
     - out
     - 1
     - core_clk
     - high in the first cycle of each frame
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 20 MHz, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ring_clk
     - serial data into the ring
   * - ``ring_shift``
     - in
     - 1
     - ring_clk
     - shift the ring by one bit at each ``ring_clk`` edge
   * - ``ring_update``
     - in
     - 1
     - ring_clk
     - copy the ring into the working configuration
   * - ``ring_out``
     - out
     - 1
     - ring_clk
     - serial data out of the ring
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, low in functional mode
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, low in functional mode
   * - ``scan_in``
     - in
     - 20
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - chain's clock
     - scan chain outputs, observed in shift mode only

Link words and cells
--------------------

A link word holds the bunch-counter header in bits [31:28] and four cells.
Cell ``i`` of the word (0 to 3) is in bits ``[7*i+6:7*i]``, with its 4-bit
exponent ``e`` in the upper bits and its 3-bit mantissa ``m`` in the lower.
Partition ``p`` takes links ``4p`` to ``4p+3``. Its physical cell
``q = 4*k + i`` is cell ``i`` of its link ``4p+k``.

The router places physical cell ``sel[j]`` into logical slot ``j`` (0 to 15),
where ``sel`` is the partition's routing table. The cell's address in the
frame is ``16*p + j``.

A cell is worth ``v = m`` when ``e = 0`` and ``v = (8 + m) << (e - 1)``
otherwise. Calibration gives ``w = (v * k) >> 10``, with ``k`` the slot's
11-bit constant. The 8-bit log code is ``w`` itself when ``w < 16``. Otherwise,
with ``h`` the position of the leading one of ``w`` (4 to 18), the code has
exponent ``h - 3`` in bits [7:4] and the four bits of ``w`` below the leading
one, ``w[h-1:h-4]``, in bits [3:0]. For example ``w = 16`` gives code 16 and
``w = 100`` (leading one at 6) gives exponent 3 and mantissa 9, code 57.

The histogram bin of a code is its upper five bits, ``code[7:3]``. A cell with
code 0 is not a candidate: it is neither counted nor sent.

Selection rule
--------------

Let ``H(b)`` be the number of candidates in bin ``b`` over all 64 cells,
``S(b)`` the sum of ``H`` over the bins at or above ``b``, ``S(32) = 0``, and
``B`` the cell budget of the lane count. The cutoff ``c`` is the highest bin
with ``S(c) >= B``, or 0 when ``S(0) < B``. The frame carries:

* every candidate whose bin is above ``c``;
* of the candidates in bin ``c``, the first ``R = B - S(c+1)`` in address
  order.

Partition ``p`` sends its first ``R_p`` candidates of bin ``c`` in slot order,
with ``R_0 = R`` and ``R_(p+1) = max(0, R_p - T_p)``, where ``T_p`` is the
partition's own count in bin ``c``. Taken over the four partitions this is the
same set as the rule above. The frame lists the chosen cells in address order.

With ``B = 0`` (one lane) the cutoff is 31 and no cell is sent.

Frame
-----

A frame is 224 bits, ``frame[223:0]``. Lane ``j`` carries
``frame[223-32*j : 192-32*j]``, so lane 0 holds the header and the upper four
bits of the first cell.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [223:212]
     - crossing number
   * - [211:207]
     - cutoff bin ``c``
   * - [206:203]
     - cell count
   * - [202:199]
     - voted bunch counter
   * - [198]
     - vote failure
   * - [197]
     - buffer error
   * - [196]
     - short crossing
   * - [195-14*i : 182-14*i]
     - cell ``i`` (0 to 13): address in the upper 6 bits, code in the lower 8

The cell count is the number of cells in the frame. It equals
``S(c+1) + min(R, H(c))`` unless a buffer error dropped cells. Cell fields
from the count on are zero, and so is every lane ``j >= n``.

The bunch counter is voted twice. A partition takes the header value that at
least three of its four links carry, and otherwise reports a vote failure and
no value. The top takes the value that at least three partitions report. If
there is none, the vote failure bit is set and the bunch field is 0.

The buffer error bit is set when any partition found a parity error in the
crossing's buffer word, or found the word or its cutoff entry missing. A
partition whose word or cutoff entry is missing sends no cells. A cell whose
parity fails is not sent and uses none of its partition's allowance, so the
partition sends its first ``R_p`` candidates of bin ``c`` with good parity.
The allowances themselves come from the histograms, which counted the cell
before it was stored. For example, with ``R_p = 2`` and three candidates in
bin ``c`` of which the first fails, the other two are sent. The cell count
then counts only the cells sent.

The short crossing bit is set when a strobe came fewer than three cycles after
the strobe that started this crossing (see below).

Lane count and budget
---------------------

The lane count ``n`` is a ring register. A value of 0 is read as 1.

.. list-table::
   :header-rows: 1

   * - ``n``
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - ``B = floor((32n - 28) / 14)``
     - 0
     - 2
     - 4
     - 7
     - 9
     - 11
     - 14

Crossings and latency
---------------------

Crossing control samples ``crossing_strobe`` and ``counter_reset`` at every
rising edge of ``core_clk``. An edge at which the strobe is high, and which is
at least three edges after the last accepted strobe edge, accepts a strobe and
starts a new crossing. The first strobe after a core reset is always accepted.
The link words of a crossing are taken from the cycle that follows its strobe
edge, so they must be stable for the strobe cycle and the next. The bench holds
them for the whole crossing.

A strobe at an edge one or two edges after the last accepted one is ignored.
It does not start a crossing or count, and it sets the short crossing bit of
the crossing in progress.

Let the accepted strobe of crossing N be sampled at edge ``s(N)``. Its frame
is loaded into ``lane_data`` at edge ``s(N+9) + 1``, and ``lane_strobe`` is high
for the one cycle after that edge. ``lane_data`` then holds the frame until the
next load. This holds for every mix of crossing lengths of three cycles or
more, including long gaps between strobes, because each step after the buffer
write moves on a strobe. A crossing that is not followed by nine more strobes
stays in the pipeline until they come.

Crossing number
---------------

The 12-bit crossing number numbers the bunch crossings of an LHC orbit, which
has 3,564 of them, from 0 to 3563. A core reset sets it to 0, so the first
crossing after reset is number 0. From release 1.3 the number wraps at the
end of the orbit.

* An accepted strobe with ``counter_reset`` low at the same edge takes the
  number after that of the previous crossing. The crossing after number 3563
  takes 0, with or without ``counter_reset``.
* An accepted strobe with ``counter_reset`` high at the same edge takes number
  0, and the next crossing gets 1.
* ``counter_reset`` high at an edge without an accepted strobe sets the number
  to 0 for the next crossing.

Where the wrap meets a reset, the reset wins, and every case ends with 0 for
the crossing that the reset or the wrap concerns:

.. list-table::
   :header-rows: 1

   * - Event
     - Crossing that took 3563
     - Next crossing
     - The one after
   * - No reset (the wrap)
     - 3563
     - 0
     - 1
   * - ``counter_reset`` with the next crossing's strobe
     - 3563
     - 0
     - 1
   * - ``counter_reset`` between the two strobes
     - 3563
     - 0
     - 1
   * - ``counter_reset`` with the strobe that would have taken 3563
     - 0 (not 3563)
     - 1
     - 2
   * - Core reset between the two strobes
     - 3563
     - 0 (first after reset)
     - 1

Numbers above 3563 never occur. The wrap compares all 12 bits, so such a
number, after an upset for example, would count on to 4095 and then 0.
Release 1.2 counts
accepted strobes modulo 4096: after 3563 come 3564 to 4095 and then 0,
unless ``counter_reset`` gives 0 first.

``counter_reset`` moves only the number in the header. Buffer addresses and
the cutoff table follow a separate crossing index that only a core reset
clears, so frames in flight are not disturbed.

Register ring
-------------

The ring is a single shift register of 964 stages on ``ring_clk``. Stage 0 is
next to ``ring_in`` and stage 963 drives ``ring_out``. At each rising edge of
``ring_clk`` with ``ring_shift`` high, every stage takes the value of the stage
below it and stage 0 takes ``ring_in``. To load a vector ``V[963:0]``, drive
``V[963]`` first and ``V[0]`` last, 964 edges in all. ``ring_out`` shows the
old contents, stage 963 first.

.. list-table::
   :header-rows: 1

   * - Stages
     - Segment
     - Field
   * - ``240*p + 4*j + 3 : 240*p + 4*j``
     - partition ``p`` (0 to 3)
     - routing select ``sel[j]`` of slot ``j`` (0 to 15)
   * - ``240*p + 64 + 11*j + 10 : 240*p + 64 + 11*j``
     - partition ``p``
     - calibration constant ``k`` of slot ``j``
   * - 960
     - top
     - datapath enable
   * - 963 : 961
     - top
     - lane count ``n``

Shifting changes nothing that the datapath uses. A pulse on ``ring_update``
copies the ring into the working configuration. ``ring_update`` is seen by a
synchronizer in the core domain, which acts on its rising edge. Let ``e`` be
the edge at which the synchronizer's output rises, and crossing M the first
crossing whose strobe is sampled at ``e + 4`` or later. Every unit then
switches to the new configuration from crossing M+1 on, so each crossing runs
on one configuration in all four partitions, and a frame always leaves on the
lane count that chose its cells. Because the synchronizer takes two or three
core cycles, an update that arrives within a cycle of the point above may apply
from either of two neighbouring crossings. A bench must accept both.

When no strobe is sampled from ``e + 4`` to ``e + 11``, the configuration is
loaded without a crossing at edge ``e + 12``, and every crossing whose strobe
is sampled at ``e + 12`` or later runs on it. The crossings before it have left
every unit that reads the configuration by then. In both cases the last unit
reads the ring 15 core cycles after ``e``, so every load is done within 18 core
cycles (112.5 ns at 160 MHz, 131 ns at 137 MHz) of the moment ``ring_update`` rises at the port, whether
strobes come or not. With the 25 ns input budget added, the ring must not shift
in the four ``ring_clk`` cycles (200 ns) that follow the edge which raises
``ring_update``, so the first shift is sampled at the fourth ``ring_clk`` edge
after it, or later. A shift inside that wait can put partly shifted values into
some units. Their configuration is then undefined until the next update.

All held configuration is zero after a core reset: the datapath is off, the
lane count is 0 (one lane) and every routing select and constant is 0.

Datapath enable
---------------

An update that sets the enable starts the datapath with crossing M+1 (M as
above). Crossing M+1 is the first whose link words are taken, and its frame is
the first with ``lane_strobe``, at ``s(M+10) + 1``. Every lane load before it
carries zeros with ``lane_strobe`` low.

An update that clears the enable stops the datapath from crossing M+1. The
lanes carry zeros with ``lane_strobe`` low from the first lane load after the
update is taken, which is the load at ``s(M+1) + 1``. Frames still in flight
are dropped. The clock gates close one crossing later, after the lanes have
loaded their zeros.

For a load without a crossing, M+1 in both rules is the first crossing whose
strobe is sampled at ``e + 12`` or later.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain at every level.

``core_rst_n`` alone returns every core-clock register to its reset value, the
held configuration included. The datapath is off, the lanes carry zeros,
``lane_strobe`` is low and the crossing number and index are 0. The ring keeps
its shift stages, and one ``ring_update`` restores the configuration. A strobe
sampled at the third ``core_clk`` edge after ``core_rst_n`` rises is accepted
as crossing 0.

``ring_rst_n`` alone clears every ring stage and holds ``ring_out`` low. The
held configuration and the datapath run on. It must stay low for at least three
``ring_clk`` cycles (150 ns). A load is dropped when the core domain sees the
ring reset (within three core cycles of its assertion) before the edge that
issues it, that is the edge after the strobe of crossing M is sampled, or
``e + 12``. The configuration then stays as it was. A load that is issued runs
to the end on the values that the ring held before the reset, and the stages
are cleared once it is done, at most 16 core cycles after ``e``. A reset that
lands within three core cycles before the issuing edge may go either way, and
a bench must accept both, but never a mixture. A shift at the third
``ring_clk`` edge after ``ring_rst_n`` rises is taken.

While ``core_rst_n`` is low, and at the first two ``core_clk`` edges after it
rises, strobes, ``counter_reset`` and link words are ignored and the lanes stay
at zero. While ``ring_rst_n`` is low, and at the first two ``ring_clk`` edges
after it rises, ring shifts are ignored.

``ring_update`` must not rise while either reset is low, before the third
``core_clk`` edge after ``core_rst_n`` rises, or before the third ``ring_clk``
edge after ``ring_rst_n`` rises. An update raised earlier may be lost.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Buffer write and read in one crossing
     - The single-port buffer writes in the third cycle of each crossing and
       reads in the second, so they never meet. The order is fixed and is not
       visible at the ports.
   * - Ring update in the crossing in which it lands
     - It applies from crossing M+1 as defined under Register ring, or from a
       neighbouring crossing if it lands within a cycle of the strobe.
   * - Ring update with the strobes stopped
     - Loaded without a crossing 12 edges after the synchronizer's output
       rises, and used by every later crossing.
   * - Ring reset during a load
     - The load is dropped or completed, never split, and the stages are
       cleared after it.
   * - ``counter_reset`` with a strobe
     - The crossing takes number 0.
   * - Strobe less than three cycles after the last
     - Ignored, and the crossing in progress is marked short.
   * - Core reset alone
     - Core state and configuration to reset values; ring stages kept.
   * - Ring reset alone
     - Ring stages cleared and ``ring_out`` low. The datapath runs on with its
       configuration.
   * - Strobe sampled at the third ``core_clk`` edge after ``core_rst_n``
       rises
     - Accepted as crossing 0.
   * - Ring shift at the third ``ring_clk`` edge after ``ring_rst_n`` rises
     - Taken.
   * - Enable and disable
     - As under Datapath enable.
   * - Lane count change
     - The frame of crossing N uses the lane count of crossing N, wherever
       the change lands.

Scan
----

There are 20 scan chains, each on one clock: chains ``4p`` to ``4p+2`` are the
core-clock chains of partition ``p`` and chain ``4p+3`` its ring-clock chain.
Chains 16 to 18 are the top's core-clock chains and chain 19 its ring-clock
chain. With ``scan_mode`` high every clock gate is open and each reset comes
straight from its port. ``scan_en`` selects shift. Both resets must be asserted
while ``scan_mode`` falls, and the ring must be loaded in full before the next
``ring_update``.
