Integration notes
=================

rize-tcs is handed to chip integration as one hardened block, ``tcs_top``. It
holds four placed instances of the hardened partition ``tcs_partition`` and
the top's own logic, with three SRAM macros in each partition. This page says
what the chip around the block must provide and what it can rely on. The
ports and their behaviour cycle by cycle are given in the Interface document.
Main, which ``make signoff`` builds, is release 1.5 with one change of the
top's RTL (see Lane-load change below). Its outline, pins, supply straps and
partition layout are 1.5's, so the outline, pin and strap figures are those
of release 1.5's layouts, built at commit 61546fe. Figures measured in
sign-off or by the hand-off check (power, IR drop, slack, clock arrivals and
the comparison of the views) come from main's run of ``make signoff`` on a
clean clone of commit 9f2eee4, unless they name a release.

Release 1.5 is the compact derivative of release 1.4, for a chip that has
less room for the block. It has 1.4's function, ports, clocks, modes and
budgets outside the block, in an outline 11.2% smaller. Every pin position,
the partition placement and the TopMetal2 straps have moved, so the chip
must plan a new place for the block (see Release 1.5 derivative below).

Release 1.4 is a second speed grade: the core clock runs at 160 MHz
(6.25 ns), four core cycles in every 25 ns crossing, with release 1.3's
function. Its outline, pin places, TopMetal2 straps, ports, modes and the
budgets outside the block are those of 1.2 and 1.3, so it drops in where
1.3 sits; the budgets inside the block and the reset bounds were derived
again for the shorter period. Releases 1.3, at 137 MHz, and 1.4 are built
from their own commits (``make signoff-1.3``, ``make signoff-1.4``), and
their figures are in their own records.

Release 1.3 changes the top's metal only: the crossing number wraps at
3563 (see Release 1.3 change below). The outline, pins, straps, ports,
budgets and clocks, and the partition's views, are those of 1.2.

Release 1.2 keeps the outline, pins, straps, ports, budgets and clocks of
1.1. It adds spare cells to both levels and their lists to the hand-off
set, for metal-only changes (see Spare cells below).

The outline of release 1.1 differs from release 1.0's. Release 1.1 gives the
pipeline register groups that load once per crossing their own clock gates,
which removed their load multiplexers, and the outline of both levels was
derived anew from the gated netlist. The partition became 749.28 x 1016.82 um
(765.12 x 1035.72 um in 1.0) and the block 3118.56 x 1247.40 um (3175.20 x
1270.08 um), so the partition placement, every pin position and the supply
straps moved, and ``VDD`` lost one TopMetal2 strap. The sign-off feed points
are written from the TopMetal2 straps of the final layout, the hand-off set
adds shift-mode timing views at the slow and fast corners, and every SDC
limits transitions to 0.75 ns on data and 0.25 ns on the clocks. The port
list, the port budgets and the clocks are those of release 1.0.

Views
-----

The views are built from the committed sources and the installed PDK, and
none of them is committed. ``make signoff`` routes both levels to GDS, runs
the sign-off command on each (configurations ``tcs_partition_compact`` and
``tcs_top_compact``), and ends with ``make handoff``, which collects the
views below in ``build/handoff`` from the final layouts of both levels and
the sign-off runs' parasitics, together with a manifest that gives the
checksum of every file, the commit and the runs. The hand-off set of release
1.5 (GDS, LEF, Liberty, netlist, SPEF and SDC) therefore comes from the
compact top and its partition. Release 1.3's set is built the same way by
its own commit, into its worktree's ``build/handoff_wrap``, and release
1.4's into ``build/release-1.4/build/handoff`` (``make signoff-1.4``).
``make handoff-check`` then loads the views as
a chip would (the abstract and one corner's timing view under a wrapper, with
the hand-off SDC of the mode). It compares every port's slack in the
functional views with the routed top's, and in the shift-mode views with a
flat timing of both routed netlists.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the block, with the four partitions and the kit's SRAMs merged in
   * - LEF
     - abstract of ``tcs_top`` with its signal pins, obstructions on Metal1
       to TopMetal1 over the whole block, and the TopMetal2 straps as the
       ``VDD`` and ``VSS`` pins
   * - Liberty
     - timing views of ``tcs_top`` in functional mode at the slow (1.08 V,
       125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, and
       in shift mode at the slow and fast corners
       (``tcs_top_shift_slow.lib``, ``tcs_top_shift_fast.lib``), each written
       in a session with that mode and corner alone
   * - Netlist
     - the routed netlists of both levels, the top holding the partitions
       as instances
   * - SPEF
     - parasitics of both levels at the slow, typical and fast corners, as
       the sign-off runs extracted them
   * - SDC
     - one stand-alone file per mode (``func`` and ``shift``), in which every
       port budget is a plain number against the ideal clock edge: the
       block's budget plus the tree's arrival at the budget's reference
       register, taken at the slow corner for ``-max`` and at the fast corner
       for ``-min``
   * - Spare lists
     - ``tcs_top_spares.csv`` and ``tcs_partition_spares.csv``: every spare
       cell's name, type, kit cell, place and orientation, cluster and
       region, generated from the final layouts (see Spare cells); the
       top's list holds each partition spare four times, under
       ``u_partition_0`` to ``u_partition_3``, in the block's coordinates
   * - Manifest
     - file names and checksums, the commit, the sign-off runs and the
       inputs of each timing view

For flat timing of the block inside the chip, read the top's netlist and
SPEF and put the partition's netlist and SPEF into all four instances. This
is how our own flat timing check runs. The Liberty views stand in where the
chip is timed on abstracts. The SRAM's fast Liberty in the kit is given at
-55 C, and the views take it as it is.

The views have limits that the integration check shows. Shift mode has views
of its own, written from the shift constraints with ``scan_mode`` and
``scan_en`` high and both clocks at 40 ns. They are built on the partition's
own shift-mode views (``make partition_views`` writes them beside the
functional ones), because with ``scan_mode`` high both resets reach every
register directly and are timed like data inputs. The functional partition
views bound the resets by their functional maximum delay and have no removal
arcs. A top view built on them reads 2.25 ns too much recovery slack on
``core_rst_n``, and the integration check fails on such a view.

In functional mode ``core_rst_n``, ``ring_rst_n`` and ``ring_update`` are
bounded inside the block by a maximum delay that leaves out clock latency,
which a Liberty arc cannot express, so the views read 0.80 to 2.53 ns more
slack on them than the routed top. Take the routed top's figures for these
three. An output's delay in the stand-alone SDC loses the common clock path
credit that the block's own reference register gets, so the views read up
to 0.31 ns less setup slack on the lane outputs and up to 0.19 ns less on
``scan_out`` than the routed top, which errs on the safe side.

The shift-mode views are compared with the flat design, both under the
stand-alone shift SDC: the routed netlists of both levels with the hand-off
SPEF of the corner, the partition in all four instances. No timing view of
either level is read there. A view slack may lie at most 0.25 ns (setup,
slow) or 0.05 ns (hold, fast) above or below the flat one, the uncertainty
that the SDC keeps on every port path. Main's run compared them as
follows:

.. list-table::
   :header-rows: 1

   * - Shift mode
     - Views
     - Flat design
     - Largest difference (views less flat)
   * - Setup at slow, worst port
     - 18.058 ns (``ring_out``, ``ring_rst_n``)
     - 18.059 ns
     - +0.067 ns (``scan_out``), -0.043 ns (``scan_in``)
   * - Hold at fast, worst port
     - 0.026 ns (``lane_data``)
     - 0.025 ns
     - +0.037 ns (``scan_out``), -0.026 ns (``link_data``)
   * - ``core_rst_n``, recovery at slow and removal at fast
     - 21.576 and 0.179 ns
     - 21.516 and 0.180 ns
     - +0.060 and -0.000 ns

The flat design's hold slack of 0.025 ns on ``lane_data`` includes the
0.05 ns hold uncertainty of the SDC (-0.005 ns in 1.5's release run).

``ring_update`` is bound in shift mode only by the 40 ns maximum delay to the
core clock, without clock latency, so the views read 2.53 ns more setup
slack on it than the flat design (27.29 ns). Take the flat figure there. The
shift-mode views have no typical corner.

Outline and pins
----------------

The block is a 5:2 rectangle with the four partitions in a row along the
south edge and the top's logic in a strip along the north edge. The figures
below are those of release 1.5. Release 1.4's die, for comparison, is
3118.56 x 1247.40 um with partitions of 749.28 x 1016.82 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 2939.04 x 1175.58 um (3,455,077 um2)
   * - Partitions
     - 704.64 x 945.00 um each, at y = 26.46 um
   * - Partition x, orientation (from the west)
     - 15.36 R0, 749.76 MY, 1484.16 R0, 2218.56 MY
   * - Channels between partitions
     - 29.76 um
   * - Side margins
     - 15.36 um west, 15.84 um east
   * - Strip above the partitions
     - 200.34 um, from the partitions' north edge at y = 971.46 um up to
       one row below the north edge, with rows from y = 975.24 um
   * - Core
     - the die less one row along the south and north edges (y = 3.78 to
       1171.80 um), so that no rail stands outside the outline. The rows
       hold 6,123 sites, from the west to the east edge

Every signal pin is 0.20 by 0.72 um and sits on the die edge.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Placement
   * - ``link_data`` (512)
     - south
     - Metal2
     - each pin directly below the partition pin that it feeds, so the links
       come in partition order from the west (x = 33.12 to 2905.44 um).
       Within a partition they are 5.28 um apart, except for three steps of
       4.80 um, because each pin is snapped to a Metal2 track. Partitions 1
       and 3 are mirrored, so within them the bit order runs from east to
       west
   * - ``lane_strobe``, ``lane_data`` (225)
     - north
     - Metal4
     - ``lane_strobe`` at x = 1254.24 um, then ``lane_data[0]`` to
       ``[223]`` eastwards every 1.92 um, up to 1684.32 um
   * - ``core_clk``, ``core_rst_n``, ``crossing_strobe``,
       ``counter_reset``, ``ring_clk``, ``ring_rst_n``, ``ring_in``,
       ``ring_shift``, ``ring_update``, ``ring_out``
     - west
     - Metal3
     - in this order from y = 1155.42 um downwards, about 4 um apart, down
       to 1119.72 um
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - east
     - Metal3
     - in this order, bit 0 first, from y = 1155.42 um down to 991.62 um

Both levels route their signals on Metal2 to TopMetal1, and Metal1 carries
the cells' rails. TopMetal2 carries only the supply straps. The chip's own
signals must not cross the block below TopMetal2.

Supplies
--------

The block has one supply, ``VDD`` and ``VSS``. The SRAM array supply
(``VDDARRAY!``) is tied to ``VDD`` inside the partitions. TopMetal2 straps
run across the whole die, ``VDD`` and ``VSS`` each every 50.4 um, and reach
the partitions' TopMetal1 straps through TopVia2. The two southmost straps
are 2.5 um wide and the rest 10 um. All of them run from the west to the east
die edge (x = 0 to 2939.04 um), and chip integration feeds every strap at
both ends.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Strap centres (y)
     - Feed points (x)
   * - ``VDD``
     - 24
     - 6.0 um (2.5 um wide), then 54.18 to 1162.98 um every 50.4 um
     - 1.0 and 2938.04 um
   * - ``VSS``
     - 24
     - 14.0 um (2.5 um wide), then 28.98 to 1137.78 um every 50.4 um
     - 1.0 and 2938.04 um

The sign-off configuration feeds every strap at two points on its centre
line, 1 um in from its west and east ends, where the chip's TopMetal2 should
land.
``make feed-points`` writes the points into
``signoff/tcs_top.feed_points.toml`` from the TopMetal2 straps of the final
layout, 48 points for each net, the two narrow straps at 6.0 and 14.0 um
included. Release 1.4's die had 25 ``VDD`` and 26 ``VSS`` straps, fed at
x = 1.0 and 3117.56 um. ``make signoff`` runs ``make check-feed-points``,
which fails when the file no longer matches the layout. For example, the
``VSS`` strap centred at 28.98 um is fed at (1.0, 28.98) and
(2938.04, 28.98) um.

The sign-off IR analysis takes its sources at these points, and not along
the whole strap that the pin covers. Feed the block on TopMetal2 only. The
routed DEF also counts Metal1 rail ends at the die edges as parts of the
supply pins, but they are not feed points.

The drops of the two levels add, so the 3% static limit per rail is divided
between them. The top's drop is measured from the feed points above and the
partition's from its own TopMetal1 straps. The drop of the chip's grid up to
the feed points comes on top.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3% limit
     - VDD
     - VSS
     - Power
   * - ``tcs_top``, from the strap ends to the partition straps and the strip
     - 1.0%
     - 0.202%
     - 0.207%
     - 92.30 mW
   * - ``tcs_partition``, from its TopMetal1 straps to the cells and SRAMs
     - 2.0%
     - 0.073%
     - 0.177%
     - 19.36 mW

The figures come from main's sign-off run at the typical corner, over
the workload's full-load stretch, which at 160 MHz carries up to a third
more crossings per second than the 25 ns crossing allows
(``runs/power-1.5.rst``). ``runs/ir.rst`` gives the worst points of earlier
releases. Added up, the levels drop at most 0.275% on VDD and 0.384% on VSS
(0.260% and 0.376% in 1.5, 0.268% and 0.294% in 1.4, 0.218% and 0.233% in
1.3). The sign-off limits
of releases 1.4 and 1.5, and of main, hold full-load power to 22.0 mW a partition and
109.7 mW for the block, SRAMs included, which are release 1.1's 18.9 and
94.0 mW scaled by 160/137; those of 1.1 were a fifth of release 1.0's
standard-cell power below its 21.96 and 110.80 mW.

A flat DRC of release 1.0's block with the kit's deck reported 12,288
``metal1_pin_Offgrid`` markers inside the 12 SRAMs, and a flat DRC of the
chip will report them too. They come from one Metal1 pin shape of the kit's
SRAM cell ``RM_IHPSG13_1P_BLDRV``, which lies 1 nm off the 5 nm grid and is
placed 256 times in each macro. The GDS of the macro is the kit's own,
unchanged. Releases 1.1 to 1.5 hold the same 12 macros, and no flat DRC of
their blocks has been run. The block's sign-off reads the SRAMs as black boxes
(0 markers at both levels in the release run).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Relation
   * - ``core_clk``
     - 160 MHz (6.25 ns) in releases 1.4 and 1.5, 137 MHz (7.299 ns) in
       release 1.3
     - 25 MHz (40 ns)
     -
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - 25 MHz (40 ns)
     - asynchronous to ``core_clk``

Each clock has its own tree in every partition and in the top. Over the flat
top at the slow corner, ``core_clk`` reaches its registers 2.005 to 2.771 ns
after the port. The SRAM clock pins are reached earlier, 1.687 to 2.080 ns
after the port, because the macros have a short clock branch of their own,
which gives the SRAM reads more time. Every port budget counts from the
tree's arrival at a register near its mean, and the hand-off SDC writes that
arrival into each delay as a number.

``crossing_strobe`` is high in the first cycle of every 25 ns crossing, so
crossings last three or four core cycles. A strobe that comes fewer than
three edges after the last accepted one is ignored, and the crossing in
progress is marked short. The link words must be stable in the strobe cycle
and the next.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Budget outside the block
   * - ``link_data``
     - func
     - 2.6 ns input delay on ``core_clk``
   * - ``crossing_strobe``, ``counter_reset``
     - func
     - 3.0 ns input delay on ``core_clk``
   * - ``lane_data``, ``lane_strobe``
     - func
     - 3.6 ns output delay on ``core_clk``
   * - ``ring_in``, ``ring_shift``, ``ring_out``
     - func
     - 25 ns on ``ring_clk``
   * - ``core_rst_n``, ``ring_rst_n``, ``ring_update``
     - func
     - none, asynchronous. The block bounds its own path from each pin to
       the synchronizers to 4.5 ns at the top and 1.5 ns in a partition
       (release 1.3: one core cycle)
   * - ``scan_in``, ``scan_out``
     - func
     - 1.0 ns on the chain's clock, although they carry nothing
   * - every port
     - shift
     - 10 ns of the 40 ns shift period

Ports are characterized with an ``sg13g2_buf_4`` driver and a 20 fF load.
Every SDC, the stand-alone ones included, limits transitions at the slow
corner to 0.75 ns on data pins and ports and to 0.25 ns on the clock
networks of ``core_clk`` and ``ring_clk`` (the Specification, under
Transition limits). The chip's edges at the input ports count against these
limits.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer in their own domain at every level,
so the chip needs no reset synchronizer for them. While ``core_rst_n`` is
low, and at the first two ``core_clk`` edges after it rises, strobes,
``counter_reset`` and link words are ignored and the lanes stay at zero. While
``ring_rst_n`` is low, and at the first two ``ring_clk`` edges after it rises,
ring shifts are ignored. Either reset can be applied alone.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - After release
   * - ``core_rst_n``
     - every core-clock register to its reset value, held configuration
       included, so the datapath is off, the lanes carry zeros and the
       crossing number and index are 0. The ring keeps its shift stages
     - a strobe sampled at the third ``core_clk`` edge after ``core_rst_n``
       rises is accepted as crossing 0. One ``ring_update`` restores the
       configuration from the ring
   * - ``ring_rst_n``
     - every ring stage cleared and ``ring_out`` low. The datapath runs on
       with its configuration. A load under way is dropped or completed,
       never mixed
     - a shift at the third ``ring_clk`` edge after ``ring_rst_n`` rises is
       taken

``ring_rst_n`` must stay low for at least three ``ring_clk`` cycles (150 ns).
``ring_update`` must not rise while either reset is low, before the third
``core_clk`` edge after ``core_rst_n`` rises, or before the third ``ring_clk``
edge after ``ring_rst_n`` rises. An update raised earlier may be lost.

Configuration load
------------------

After power-up and after every core reset the held configuration is zero: the
datapath is off, one lane is used and every routing select and constant is
0. The chip's controller shifts the whole ring in (964 ``ring_clk`` edges
with ``ring_shift`` high, stage 963 first) and pulses ``ring_update``. The
ring map is given in the Interface document, under Register ring. To start
with seven lanes, for example, stages 963 to 961 hold 7 and stage 960 holds 1.

The load is done within 18 core cycles (112.5 ns at 160 MHz, 131 ns at 137 MHz) of ``ring_update`` rising at
the port, whether strobes come or not. The controller must not shift in the
four ``ring_clk`` cycles (200 ns) that follow the edge which raises
``ring_update``, so the first shift is sampled at the fourth ``ring_clk`` edge
after it, or later. A shift inside that wait can leave partly shifted values in
some units until the next update.

Idle
----

To idle the block, the controller clears the datapath enable (stage 960) with
one ring update, and the links carry idle words while both clocks keep
running. The lanes carry zeros with ``lane_strobe`` low from the first lane
load after the update is taken, and the datapath clock gates close one
crossing later. The limit is 15% of full-load power for the standard cells,
clock trees included. Our own check measured 2.96% on main's final
netlists with extracted parasitics (3.01% on 1.5's), with all-zero link words in the idle
window. An update that sets the enable again starts
the datapath, and the first frame leaves nine crossings after the first
crossing taken.

Behind the datapath gate, every pipeline register group that loads once per
crossing has its own clock gate in release 1.1, which opens only for the
edge at which the group loads (the Specification, under Register group
gates). These gates close with the datapath gate, open while the core reset
is asserted and open with ``scan_mode``. They change nothing at the ports,
and the first frame after an enable is the same as in release 1.0.

Scan
----

In functional mode ``scan_mode`` and ``scan_en`` are held low. In shift mode
both are high and every clock runs at 25 MHz. With ``scan_mode`` high every
clock gate is open and each reset comes straight from its port. The scan
shift simulation uses this sequence:

#. Assert both resets.
#. Raise ``scan_mode`` and ``scan_en``.
#. Release both resets, which reach the registers directly and must stay
   high while the chains shift.
#. Shift every chain on its own clock.
#. Assert both resets.
#. Lower ``scan_en`` and ``scan_mode`` while the resets are still asserted.
#. Release the resets, and load the ring in full before the next
   ``ring_update``, because the ring stages hold scan data.

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Partition ``p``
holds chains ``4p`` to ``4p+3``, and the top's own flops form chains 16 to
19. The lengths below come from the stitch reports of the placed partition
and top of release 1.5 at commit 61546fe, 9,598 flops in all, the same as
in every release since 1.0.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
     - Flops
   * - 0
     - ``u_partition_0``
     - ``core_clk``
     - 540
   * - 1
     - ``u_partition_0``
     - ``core_clk``
     - 540
   * - 2
     - ``u_partition_0``
     - ``core_clk``
     - 539
   * - 3
     - ``u_partition_0``
     - ``ring_clk``
     - 244
   * - 4
     - ``u_partition_1``
     - ``core_clk``
     - 540
   * - 5
     - ``u_partition_1``
     - ``core_clk``
     - 540
   * - 6
     - ``u_partition_1``
     - ``core_clk``
     - 539
   * - 7
     - ``u_partition_1``
     - ``ring_clk``
     - 244
   * - 8
     - ``u_partition_2``
     - ``core_clk``
     - 540
   * - 9
     - ``u_partition_2``
     - ``core_clk``
     - 540
   * - 10
     - ``u_partition_2``
     - ``core_clk``
     - 539
   * - 11
     - ``u_partition_2``
     - ``ring_clk``
     - 244
   * - 12
     - ``u_partition_3``
     - ``core_clk``
     - 540
   * - 13
     - ``u_partition_3``
     - ``core_clk``
     - 540
   * - 14
     - ``u_partition_3``
     - ``core_clk``
     - 539
   * - 15
     - ``u_partition_3``
     - ``ring_clk``
     - 244
   * - 16
     - top
     - ``core_clk``
     - 713
   * - 17
     - top
     - ``core_clk``
     - 713
   * - 18
     - top
     - ``core_clk``
     - 712
   * - 19
     - top
     - ``ring_clk``
     - 8

The longest chain takes 713 shift cycles, 28.5 us at 25 MHz. The shift
constraints hold ``scan_en`` high, so capture cycles are not timed by the
block's constraints.

SRAM test pins
--------------

The SRAMs have no test access from the chip. Each macro's BIST port is held
inactive inside its wrapper, and none of these pins reaches a port of the
block. The macros are not in any scan chain.

.. list-table::
   :header-rows: 1

   * - Macro pins
     - Held at
   * - ``A_BIST_EN``, ``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``
     - 0
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - all zeros
   * - ``A_BM`` (write mask of the functional port)
     - all ones
   * - ``A_DLY``
     - 1, as the data sheet recommends

Spare cells
-----------

From release 1.2 both levels carry spare cells for metal-only changes: 36
clusters in each partition (144 in the block) and 60 in the top's own rows.
A cluster holds three ``sg13g2_inv_1``, two ``sg13g2_buf_2``, two
``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, one each of ``sg13g2_a21oi_1``,
``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_xnor2_1`` and
``sg13g2_dlygate4sd3_1``, two ``sg13g2_sdfrbpq_1`` (one in the four
clusters between a partition's SRAM columns A and B), one
``sg13g2_slgcp_1``, and a ``sg13g2_tiehi`` and a ``sg13g2_tielo`` for
constants. The Specification, under Spare cells, gives the grid and the
reach of each region.

Every spare cell and net starts with ``spare_``: a spare is
``spare_cNN_TYPE_I`` and a hook-up tie ``spare_cNN_tie_K``, driving
``spare_cNN_tie_K_lo``. Every input of a spare is tied low by its own
cluster's hook-up ties, at most eight pins to a tie, so a spare flop sits
in reset with its clock low. Every output is open. No spare is in a scan
chain or on a clock net, and the spares are dont_touch in the databases.
The spare lists of the hand-off set name every spare with its place.

A metal-only change keeps every layer up to and including ``Cont``: the
wells, ``Activ``, ``GatPoly``, the implants and the contacts, and with them
every cell, its place and orientation, and the fill. It may touch the
signal routing on ``Metal1`` to ``TopMetal1`` and the vias ``Via1`` to
``TopVia1``. It leaves the supply grid, the ``TopMetal2`` straps and the
pins of both levels as they are. A change in a partition reaches all four
instances, since the block holds one partition layout. ``make metal-eco``
builds such a change from a routed base and a change file that names the
spares and the connections to cut and make, and ``make metal-eco-signoff``
runs the level's sign-off with a frozen check against the base
(``runs/release-1.2.rst`` records the trial at both levels on 1.2,
``runs/release-1.4.rst`` on the 1.4 layouts, and ``runs/lane-load.rst`` on
main's). Releases 1.4 and 1.5 carry
the same spare plan at both levels, with no spare used. In 1.5 the spare
regions follow the compact outline.

Lane-load change
----------------

Main changes the top's RTL once against release 1.5. After an update that
clears the datapath enable and is loaded without a crossing, the lanes carry
zeros with ``lane_strobe`` low from the next lane load, whatever the offset
of the next strobe, as the Interface, Datapath enable, says. Release 1.5
does not when that strobe is sampled at ``e + 12``: it sends a stale frame
with ``lane_strobe`` high in every cycle until the next enable. A controller
that idles a 1.5 block avoids the case by keeping the strobes running, three
or four cycles apart, across the update, so that the load goes out with a
crossing.

For the chip, main is a drop-in for 1.5:

* The partition is 1.5's: its final DEF, netlist, SPEF, LEF and timing
  views are equal to 1.5's byte for byte, and its GDS differs only in the
  file's dates (KLayout's layout comparison finds no difference).
* The top keeps 1.5's die area, every pin and its place, the TopMetal2
  straps and feed points, and the partitions' places. Its own cells are
  placed and routed anew, so the top's masks above the partitions differ
  from 1.5's.
* Ports, clocks, modes, budgets and the hand-off set's contents are those
  of 1.5. The functional SDC and the views are written again from the new
  layout, and the integration check passed on them.
* Full-load power is 92.30 mW for the block (1.5: 92.24 mW), and the
  partition's 19.36 mW is unchanged.

Release 1.5 derivative
----------------------

Release 1.5 is a new layout of both levels from release 1.4's RTL, so every
mask is new. For the chip it differs from 1.4 in these points:

* The outline is smaller. The block is 2939.04 x 1175.58 um, 11.2% less
  than 1.4's 3,890,092 um2, and each partition 704.64 x 945.00 um, 12.6%
  less than 1.4's 761,883 um2. The block keeps its 5:2 shape, the partitions
  in a row along the south edge and the strip of 200.34 um along the north
  edge.
* Every pin keeps its edge, layer and order, but not its place (Outline and
  pins above). The links still lie directly below the partition pins that
  they feed, and the lane pins keep their pitch of 1.92 um in a band over
  the channel between partitions 1 and 2. The west and east pins still start
  20 um below the north corner.
* The TopMetal2 straps keep their width and pitch and still run from edge
  to edge, but there are 24 of each net and every feed point has moved
  (Supplies above).
* The ports, clocks, modes, reset behaviour, configuration load, latency and
  the budgets outside the block (Port timing above) are those of 1.4.
* Inside the block the partitions start at 61.6% utilization instead of
  52%, which is the one requirement that the derivative changes (the
  Specification, under Floorplan). Nothing of it is seen at the ports.
* The sign-off configurations are ``tcs_partition_compact`` and
  ``tcs_top_compact``. Their limits are 1.4's, except that the dies must
  stay within 685,000 um2 for the partition and 3,500,000 um2 for the
  block. In 1.5's release run full-load power was 19.36 mW a partition and
  92.24 mW for the block, against 1.4's 19.20 and 91.96 mW.

The chip must therefore place the block anew and plan its routing to the
pins and its TopMetal2 feed from the new abstract. Release 1.5 does not drop
in where 1.4 sits.

Release 1.4 grade
-----------------

Release 1.4 is a new layout of both levels from the same RTL as 1.3, so
every mask is new. For the chip it differs from 1.3 only in these points:

* ``core_clk`` runs at 6.25 ns in functional mode; ``ring_clk`` and the
  shift-mode clocks are unchanged. The timing views and the stand-alone
  functional SDC of the hand-off set are written at 6.25 ns.
* The budgets outside the block (Port timing above) and the ports, pin
  places, die area and TopMetal2 straps are those of 1.2 and 1.3, so the
  abstract has the same pins and supply shapes, and the chip's feed points
  stay where they were. In 1.4 the project's pin check held both levels to
  lists generated from 1.2's release layouts.
* Inside the block, the resets are bounded to 4.5 ns at the top and 1.5 ns
  in a partition, where 1.3 allowed one 7.299 ns cycle.
* Full-load power is about 1.18 times 1.3's on the same workload, whose
  traffic per core cycle puts up to a third more crossings per second
  through the block than the 25 ns crossing allows. At the real crossing
  rate the datapath's share would be lower; that has not been measured
  (``runs/power-1.4.rst``).

Release 1.3 change
------------------

Release 1.3 is a metal-only change of the 1.2 top: the crossing number
wraps from 3563 to 0 (Interface, Crossing number). The partition is not
changed, so its GDS, LEF and timing views are those of 1.2. The top keeps
every cell, its place and orientation, the fill, the pins, the outline and
the ports of 1.2, and its port budgets and clocks.

The change takes 13 spares of the top's clusters 01 and 02, beside crossing
control: four ``sg13g2_nand2_1``, four ``sg13g2_nor2_1``, two
``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1`` and two ``sg13g2_inv_1``. They
form a full 12-bit compare of the number with 3563, which holds the count
enable low so that the next accepted strobe loads 0. The spare list of the
top marks them as used by ``tcs_top.eco``.

Its nets are routed on ``Metal2`` and ``Metal3``, with ``Metal1`` for pin
access. Compared layer by layer with the 1.2 GDS, partitions and SRAMs
merged in, the change's GDS differs on ``Metal1`` (8/0), ``Via1`` (19/0),
``Metal2`` (10/0), ``Via2`` (29/0) and ``Metal3`` (30/0). The ``Metal1``
shapes are drawn anew with the same merged geometry, so the change needs
four new masks: ``Via1``, ``Metal2``, ``Via2`` and ``Metal3``. Every other
layer, ``Via3`` to ``TopMetal2`` and all layers up to ``Cont``, is that of
1.2 (``make check-masks``, ``runs/release-1.3.rst``).

Open items
----------

* The block's DRC leaves density unchecked, so fill and the density check
  belong to the chip. The SRAMs are read as black boxes there, and the flat
  DRC markers above stay.
* No test patterns are made for the chains. The scan shift simulation shows
  only that all 20 chains shift, and capture is not timed.
* The sign-off testbench stays at the ports, so the parity run and the clock
  gate checks run only in the probe build of the testbench.
