Closure: fixed outline, full-load power, hold in both modes
===========================================================

Both levels had signed off in the release run of 6d07a3e. Four things a block
owner would still reopen before hand-off were fixed at their cause, and the
release run of ec5699f (a clean clone, ``make signoff
SIGNOFF_OPTIONS=--record``) gave the figures after. An earlier release run,
of 38af96b, passed too but left the top with less setup margin, which the
last fix below restored. The RTL did not change.

Outline
-------

The floorplan sized the partition's core from whatever netlist it read (cell
area with scan flops and the three SRAMs at 52%), and the top's die from the
partition's abstract, so any later netlist change would have moved the
outline that chip integration plans around. The outline now joins the
specification's goals on ``die_area_um2``, and commit 079d56b makes the die
and core of both levels fixed settings, derived once in the specification
from the frozen netlist. The floorplan still reports the netlist's
utilization over the fixed core, and the floorplan and scan target check
fails when that utilization leaves 50 to 54% or the die or core differs from
the settings. Its selftest shows the new items failing on a netlist grown by
400 flops and on shifted outlines at both levels::

    FAIL die as in the settings             0.00 0.00 765.12 1035.72, settings 0.00 0.00 764.64 1035.72
    FAIL core as in the settings            4.80 7.56 760.32 1028.16, settings 4.80 7.56 759.84 1028.16
    FAIL floorplan utilization 50 to 54%    55.2% with 2263 flops as scan flops

While the top's abstract was written for hand-off, its obstructions were
seen to reach 0.63 um past the south and north edges. The top's core was the
whole die, so the Metal1 rails of the outer rows, centred on the core's edge,
stood 0.22 um outside the outline. Commit bc98889 keeps the core one row in
from both edges. The top's rows changed with it, and its first global
placement now reads +0.155 ns where it read -0.973 ns.

Power and drop at full load
---------------------------

Sign-off took power over the whole workload run, and about two thirds of its
73.6 us load the ring and idle. The drop therefore rested on about a third of
full load. Commit 1687244 gives both configurations the window from the
bench's ``busy_start_ns`` to ``busy_end_ns`` (51,479 to 73,644 ns). The
partition's run and the top's, which takes each partition's power from the
partition's run, both state that window in their power notes. The feed
points did not change: the partition over its 29 VDD and 30 VSS strap shapes
on TopMetal1, the top at both ends of every TopMetal2 strap.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Power (mW)
     - VDD drop
     - VSS drop
   * - partition
     - layout of 6d07a3e, whole run
     - 5.63
     - 0.025% (0.30 mV)
     - 0.047% (0.56 mV)
   * - partition
     - layout of 6d07a3e, full-load window
     - 21.95
     - 0.081% (0.98 mV)
     - 0.153% (1.84 mV)
   * - partition
     - release run of ec5699f
     - 21.96
     - 0.082% (0.98 mV)
     - 0.153% (1.84 mV)
   * - top
     - layout of 6d07a3e, whole run
     - 31.37 (8.85 own)
     - 0.147% (1.76 mV)
     - 0.134% (1.61 mV)
   * - top
     - release run of ec5699f
     - 110.80 (22.96 own)
     - 0.312% (3.74 mV)
     - 0.306% (3.67 mV)

The first three partition rows and the top's first row were run with
``--only power,ir`` on the same layout. The top's row gave each partition
5.63 mW by ``power.macro_mw`` in a scratch copy of its configuration, which
is what the partition's run of that layout supplied. Power is at the typical
corner, from activity of a zero-delay run, so glitch power is left out.

Hold in both modes
------------------

The flow repaired hold under the functional constraints alone. In the
release run of 6d07a3e the partition's worst hold was +0.026 ns in shift mode
at the fast corner, which no repair had aimed at. Commit e13e6f7 makes the
clock tree stage and the repair on the global route time four scenes,
functional and shift mode at the slow and fast corners, so one hold repair
with the 0.1 ns margin sees both modes. A new ECO stage on the routed
database extracts the wires, repairs hold in both modes and any setup loss
only where a scene misses its margin, legalizes the new cells around the
locked rest, and routes again only the nets that changed. The final stage now
reads the ECO's checkpoint.

Worst slack from the sign-off command's timing check, in ns:

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup, 6d07a3e
     - Setup, ec5699f
     - Hold, 6d07a3e
     - Hold, ec5699f
   * - partition
     - func
     - slow
     - +0.919
     - +1.070
     - +0.226
     - +0.384
   * - partition
     - func
     - fast
     - +2.583
     - +2.580
     - +0.087
     - +0.153
   * - partition
     - shift
     - slow
     - +9.002
     - +8.579
     - +0.150
     - +0.384
   * - partition
     - shift
     - fast
     - +9.459
     - +9.274
     - +0.026
     - +0.153
   * - top
     - func
     - slow
     - +0.791
     - +0.673
     - +0.300
     - +0.431
   * - top
     - func
     - fast
     - +2.691
     - +2.700
     - +0.143
     - +0.120
   * - top
     - shift
     - slow
     - +18.404
     - +18.350
     - +0.300
     - +0.431
   * - top
     - shift
     - fast
     - +19.229
     - +19.186
     - +0.111
     - +0.120

The typical corner is in the timing record. Cells added by the hold repair
of each stage:

.. list-table::
   :header-rows: 1

   * - Level
     - Clock tree
     - Global route
     - ECO
     - Total
   * - partition, 6d07a3e
     - 322
     - 24
     - no stage
     - 346
   * - partition, ec5699f
     - 321
     - 19
     - 231
     - 571
   * - top, 6d07a3e
     - 28
     - 626
     - no stage
     - 654
   * - top, ec5699f
     - 18
     - 421
     - 0
     - 439

Before its repair the partition's ECO stage read hold +0.069 ns at the fast
corner in both modes on the flow's own extraction, under the 0.1 ns margin,
and the repair took it to +0.131 ns with 231 cells. The router's hold repair
also pads endpoints that already meet the margin, which is why it added more
cells than the 15 endpoints below it. The top's routed hold was +0.105 ns, so
its ECO stage changed nothing. The partition's placed cells went from 19,070
to 19,305 and its utilization from 55.6 to 55.9%.

Setup margin at the top
-----------------------

The first release run of this work, on commit 38af96b, signed off both levels,
but the top's setup had fallen to +0.345 ns (+0.791 ns in 6d07a3e) once its
rows changed. Its worst path ran from a partition's ``packed_count`` through a
``sg13g2_nor4_1`` that drove 81 fF at 2.13 ns of slew::

    1   81.3790    2.1320    1.7564    8.1985 ^ _26494_/Y (sg13g2_nor4_1)
    ...
                                        0.3450   slack (MET)

The top's repairs ran with a setup margin of zero, so they stopped at the
first positive slack and left that gate as it was. Commit ec5699f repairs the
top's setup to a margin of 0.3 ns, as its extraction differs from the flow's
estimate by a few tenths, and its sign-off setup came back to
+0.673 ns with hold unchanged. The partition keeps a margin of
zero, with a full nanosecond in hand.

Placement target
----------------

The specification's placement target, placed timing at the slow corner
within 5% of the period (-0.365 ns), is judged on the placement stage's
result after its own sizing and buffering. The partition reads +1.062 ns
there and the top +1.179 ns. The first global placement, before any sizing,
stays in the run table for information (+0.370 and +0.155 ns).

Not checked
-----------

The partition's timing views are written from the functional constraints, so
the top's shift mode sees no removal arc of ``ring_rst_n`` inside the
partitions; the flat timing check covers that path. The flow repairs hold at
the slow and fast corners only; the typical corner's worst hold is in the
timing record. The ECO stage's count of router violations has no selftest of
its own; it was seen to count 36 violations once, on a scratch copy with
three buffers moved onto routed wires.
