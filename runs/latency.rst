Latency and throughput, release 1.0
===================================

Every frame must leave exactly nine crossings after its inputs, and the block
must take 64 cells every three core cycles. The testbench's sustained
workload run (``+test=workload``) measures both at the ports. It runs 400
crossings with a strobe every third cycle, then 520 crossings with the real
pattern of three- and four-cycle crossings, with random cells and 5% of
headers corrupted, and matches every frame on the lanes against the
reference model's frame of each earlier crossing. A frame's latency is the
number of strobes between the crossing whose model frame it matches and the
strobe that it leaves with. The run fails when any frame of the two
stretches is not at nine, or when a crossing of them leaves no frame.
Throughput is taken over the first stretch, as 192 cells a frame over the
core cycles that it spans.

The figures below come from the release run of commit ec5699f (a clean
clone, ``make signoff SIGNOFF_OPTIONS=--record``), which ran the workload on
the RTL and on both levels' netlists. At the top the partitions run as RTL,
and in the partition's run all four instances run the partition's netlist
with the rest of the block as RTL. Each netlist run starts four times, from
three random register and memory states and from all ones.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames at 9 crossings
     - Other latencies
     - Throughput (cells per 3 cycles)
   * - RTL
     - 920 of 920
     - none
     - 64.00
   * - Top, synthesized netlist
     - 920 of 920
     - none
     - 64.00
   * - Top, final netlist, four starts
     - 920 of 920 in each
     - none
     - 64.00
   * - Partition, synthesized netlist
     - 920 of 920
     - none
     - 64.00
   * - Partition, final netlist, four starts
     - 920 of 920 in each
     - none
     - 64.00

The lines of the final top netlist's first start
(``build/signoff/tcs_top/gatesim/final/run.test=workload.seed1.log``)::

    FIGURE throughput 64.00
    FIGURE latency_min_crossings 9
    FIGURE latency_max_crossings 9
    FIGURE frames_latency_9 920
    FIGURE frames_latency_total 920

The workload leaves 928 frames in all. The eight outside the two stretches,
while the ring loads and while the pipeline drains, are checked against the
model like every other frame but are not counted here.

Histogram to cutoff
-------------------

The specification allows nine core cycles from the histogram entering the
top to the cutoff reaching the partitions. The own check
``make check-cutoff-latency`` measures it on the RTL, and in the same release
run it read six cycles::

    FIGURE histogram_to_cutoff_cycles 6

It was not measured on the netlists. Synthesis proves each level's netlist
equal to the RTL as read, and the sign-off command's equivalence check proves
each final netlist equal to the synthesized one register for register (with
``scan_en`` and ``scan_mode`` low), so the count is the same there.
