Timing of release 1.3 (commit d0a922c)
======================================

Release 1.3 is the release run of commit d0a922c
(``runs/release-1.3.rst``). The partition and the base top are those of
release 1.2, rebuilt and found equal to its layouts by ``make check-base``,
so their timing is that of ``runs/timing-1.2.rst``. The changed top is the
base top with the metal-only change that wraps the crossing number at 3563
(``eco/tcs_top.eco``). The sign-off figures are ``setup_slack_MODE_CORNER_ns``
and ``hold_slack_MODE_CORNER_ns`` of each run's ``report.json``; the flat
figures come from ``make wrap-checks`` on the changed top.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - ``tcs_top``, 1.2 base
     - ``tcs_top``, changed
   * - Setup, func, slow / typical / fast
     - +1.340 / +2.355 / +2.780
     - +1.340 / +2.355 / +2.780
   * - Hold, func, slow / typical / fast
     - +0.353 / +0.203 / +0.108
     - +0.356 / +0.204 / +0.109
   * - Setup, shift, slow
     - +18.614
     - +18.614
   * - Flat top, func, setup at slow / hold at fast
     - +0.946 / +0.086
     - +0.946 / +0.086

The change touches only crossing control's number registers, whose paths
had over 3 ns of setup slack, so no worst figure moves. Hold at each corner
rose by about 1 ps, within the extraction's spread for rerouted nets nearby.

Changed paths
-------------

The metal-only stage times every touched net before the change, on the
base's extraction, and after it, on its own extraction of the changed
layout (``build/metal_eco/tcs_top/metal_eco.rpt``). The worst setup and
hold slack of any path through each net, in ns, at slow and fast:

.. list-table::
   :header-rows: 1

   * - Net
     - Setup slow, before / after
     - Hold fast, before / after
     - Wire (um), before / after
   * - ``u_crossing.crossing_number[1]``
     - 3.312 / 3.173
     - 0.114 / 0.154
     - 47.5 / 167.7
   * - ``u_crossing.crossing_number[2]``
     - 3.293 / 3.147
     - 0.139 / 0.183
     - 35.3 / 151.7
   * - ``u_crossing.crossing_number[3]``
     - 3.927 / 3.805
     - 0.109 / 0.145
     - 42.2 / 109.1
   * - ``net7561`` (bit 4, behind its fanout buffer)
     - 5.773 / 4.127
     - 0.147 / 0.189
     - 54.4 / 183.9
   * - ``net3560`` (bit 5, behind its fanout buffer)
     - 5.716 / 3.990
     - 0.167 / 0.218
     - 46.8 / 227.9
   * - ``u_crossing.crossing_number[7]``
     - 4.841 / 3.984
     - 0.121 / 0.161
     - 49.0 / 152.1
   * - ``_11518_``, the count enable
     - 5.089 / 4.866
     - 0.259 / 0.260
     - 18.3 / 19.0
   * - ``eco_wrap_count``, the held enable
     - new / 3.925
     - new / 0.352
     - new / 29.9

The other touched nets have between +3.925 and +4.730 ns of setup after the
change, and hold at fast between +0.136 and +0.735 ns; hold rose on every
net that existed before. The worst path through the
change runs from ``u_crossing.crossing_number[2]`` through the compare, the
enable and the next-state logic back into the number registers, at +3.147
ns. The longest new nets are the three that join clusters 01 and 02, about
155 um each, on Metal2 and Metal3. No hold cell was added or needed.

Transitions
-----------

``make wrap-checks`` timed the changed top's netlist on the sign-off
command's extraction of it: worst clock edge 0.2127 ns and worst data edge
0.7232 ns, the same pins as the base (``runs/timing-1.2.rst``), none over.
