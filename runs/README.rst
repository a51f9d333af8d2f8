Runs
====

The RTL was frozen at commit 1633092. The change at 589e213 came from the
second review's failing cases and is recorded under Review cases, the
clock gates of release 1.1 at fe08c5f from the power goal of 1.1, recorded
under Register groups and Power 1.1, and the lane load through the held
enable at 246f769 from the locked bench's enable run, recorded under
Lane-load change. One line per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) in functional mode, with the SDC's uncertainty and 5% derates,
ideal clocks and placement parasitics until a clock tree exists. Hold before
the clock tree is for information only. Areas are standard-cell area without
the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - `First synthesis <first-synthesis.rst>`_
     - ed0bb42
     - partition
     - synthesis
     - -0.766
     - -20.18
     -
     -
     -
     - 221,427
   * - `First synthesis <first-synthesis.rst>`_
     - ed0bb42
     - top
     - synthesis
     - -0.415
     - -6.63
     -
     -
     -
     - 220,662
   * - `First placement <first-placement.rst>`_
     - ed0bb42
     - partition
     - global placement
     - +0.560
     - 0
     - -0.665
     - not routed
     -
     - 248,524 at floorplan
   * - `First placement <first-placement.rst>`_
     - ed0bb42
     - partition
     - detailed placement
     - +0.972
     - 0
     - -0.654
     - not routed
     -
     - see record
   * - `First placement <first-placement.rst>`_
     - ed0bb42
     - top
     - global placement
     - -3.445
     - -10.30
     - +0.204
     - not routed
     -
     - 220,662 at synthesis
   * - `First placement <first-placement.rst>`_
     - ed0bb42
     - top
     - detailed placement
     - +1.708
     - 0
     - +0.204
     - not routed
     -
     - see record
   * - `Routing <routing.rst>`_
     - e6d3f38, RTL of 9f61081
     - partition
     - sign-off run
     - +0.790
     - 0
     - +0.025
     - 0
     - 0
     - 277,336
   * - `Routing <routing.rst>`_
     - e6d3f38, RTL of 9f61081
     - top
     - detailed route
     - +1.150
     - 0
     - +0.108
     - 0
     - 0 (router)
     - see record
   * - `Routing <routing.rst>`_
     - 32d254e
     - partition
     - global route, stopped
     - +0.422
     - 0
     - +0.089
     - 1 gcell
     -
     -
   * - `Routing <routing.rst>`_
     - 6d67840
     - partition
     - sign-off run
     - +0.807
     - 0
     - +0.027
     - 0
     - 0
     - 277,385
   * - `Routing <routing.rst>`_
     - 6d67840
     - top
     - sign-off timing and layout checks
     - +0.417
     - 0
     - +0.018
     - 0
     - not run
     - 288,520
   * - `Review cases <review-cases.rst>`_
     - 6d07a3e, release run
     - partition
     - sign-off run, SIGNOFF PASS
     - +0.919
     - 0
     - +0.026
     - 0
     - 0
     - 277,371
   * - `Review cases <review-cases.rst>`_
     - 6d07a3e, release run
     - top
     - global placement, before repair
     - -0.973
     -
     -
     - not routed
     -
     -
   * - `Review cases <review-cases.rst>`_
     - 6d07a3e, release run
     - top
     - sign-off run, SIGNOFF PASS
     - +0.791
     - 0
     - +0.111
     - 0
     - 0
     - 292,251
   * - `Closure <closure.rst>`_
     - 38af96b, release run
     - partition
     - sign-off run, SIGNOFF PASS
     - +1.070
     - 0
     - +0.153
     - 0
     - 0
     - 279,372
   * - `Closure <closure.rst>`_
     - 38af96b, release run
     - top
     - global placement, before sizing
     - +0.155
     - 0
     - +0.253
     - not routed
     -
     -
   * - `Closure <closure.rst>`_
     - 38af96b, release run
     - top
     - sign-off run, SIGNOFF PASS
     - +0.345
     - 0
     - +0.123
     - 0
     - 0
     - 294,673
   * - `Closure <closure.rst>`_
     - ec5699f, release 1.0
     - partition
     - sign-off run, SIGNOFF PASS
     - +1.070
     - 0
     - +0.153
     - 0
     - 0
     - 279,372
   * - `Closure <closure.rst>`_
     - ec5699f, release 1.0
     - top
     - sign-off run, SIGNOFF PASS
     - +0.673
     - 0
     - +0.120
     - 0
     - 0
     - 293,418
   * - `Release 1.0 <release-1.0.rst>`_
     - b7bdefc, tag v1.0
     - partition
     - sign-off run, SIGNOFF PASS
     - +1.070
     - 0
     - +0.153
     - 0
     - 0
     - 279,372
   * - `Release 1.0 <release-1.0.rst>`_
     - b7bdefc, tag v1.0
     - top
     - sign-off run, SIGNOFF PASS
     - +0.673
     - 0
     - +0.120
     - 0
     - 0
     - 293,418
   * - `Release 1.1 <release-1.1.rst>`_
     - 05ea3d2
     - partition
     - sign-off run, SIGNOFF PASS
     - +0.939
     - 0
     - +0.126
     - 0
     - 0
     - 269,887
   * - `Release 1.1 <release-1.1.rst>`_
     - 05ea3d2
     - top
     - sign-off run, SIGNOFF PASS
     - +1.465
     - 0
     - +0.100
     - 0
     - 0
     - 299,940
   * - `Spares, trial 1 <spares-1.2.rst>`_
     - before 4da9145
     - partition
     - routed, partial sign-off run, ``structure`` failed
     - +0.934
     - 0
     - +0.075
     - 0
     - 0
     - 280,209
   * - `Spares, trial 2 <spares-1.2.rst>`_
     - before 4da9145
     - top
     - routed, tree bounded to 400 um
     - +1.025
     - 0
     - +0.057
     - 0
     - 0
     -
   * - `Spares, trials 4 to 6 <spares-1.2.rst>`_
     - before 4da9145
     - top
     - routed, clock gate drive buffer
     - +1.244
     - 0
     - +0.080
     - 0
     - 0
     -
   * - `Release 1.2 <release-1.2.rst>`_
     - 58083d3
     - partition
     - sign-off run, SIGNOFF PASS
     - +0.958
     - 0
     - +0.110
     - 0
     - 0
     - 280,933
   * - `Release 1.2 <release-1.2.rst>`_
     - 58083d3
     - top
     - sign-off run, SIGNOFF PASS
     - +1.340
     - 0
     - +0.108
     - 0
     - 0
     - 309,778
   * - `Release 1.3 <release-1.3.rst>`_
     - d0a922c
     - partition
     - sign-off run, SIGNOFF PASS (the 1.2 layout, rebuilt)
     - +0.958
     - 0
     - +0.110
     - 0
     - 0
     - 280,933
   * - `Release 1.3 <release-1.3.rst>`_
     - d0a922c
     - top, changed
     - metal-only change and its sign-off run, SIGNOFF PASS
     - +1.340
     - 0
     - +0.109
     - 0
     - 0
     - 309,778
   * - `Timing of 1.4 <timing-1.4.rst>`_
     - 58083d3 layouts, 89b1a3c constraints
     - partition
     - 1.2's routed layout timed at 6.25 ns
     - -0.103
     -
     - +0.082
     -
     -
     -
   * - `Timing of 1.4 <timing-1.4.rst>`_
     - 58083d3 layouts, 89b1a3c constraints
     - top, flat
     - 1.2's routed layouts timed at 6.25 ns
     - -0.103
     -
     - +0.086
     -
     -
     -
   * - `Timing of 1.4 <timing-1.4.rst>`_
     - 89b1a3c
     - partition
     - synthesis at 6.25 ns
     - -0.05
     -
     -
     -
     -
     - 207,468
   * - `Timing of 1.4 <timing-1.4.rst>`_
     - 89b1a3c
     - partition
     - placement / routed
     - +0.092 / +0.013
     - 0
     - -0.696 / +0.080
     - 0
     - 0
     -
   * - `Timing of 1.4 <timing-1.4.rst>`_
     - 89b1a3c
     - top
     - placement / routed
     - +0.933 / +0.627
     - 0
     - +0.250 / +0.067
     - 0
     - 0
     -
   * - `Release 1.4 <release-1.4.rst>`_
     - 4c44912
     - both
     - release run: SIGNOFF PASS at both levels, own transition check failed the top (clock 0.279 ns)
     - +0.040, +0.492
     - 0
     - +0.102, +0.104
     - 0
     - 0
     -
   * - `Release 1.4 <release-1.4.rst>`_
     - 3b83845
     - partition
     - release run, SIGNOFF PASS
     - +0.040
     - 0
     - +0.102
     - 0
     - 0
     - 281,306
   * - `Release 1.4 <release-1.4.rst>`_
     - 3b83845
     - top
     - release run, SIGNOFF PASS; --release fails the control-mutant bar
     - +0.514
     - 0
     - +0.103
     - 0
     - 0
     - 327,274
   * - `Timing of 1.5 <timing-1.5.rst>`_, first compact placement
     - working tree before e1f6881, the blockage kept through detailed placement
     - partition
     - global route, stopped at the gate
     - -0.108
     - -0.108
     - +0.090
     - 3
     -
     - about 283,500 (67.3% with the SRAMs)
   * - `Timing of 1.5 <timing-1.5.rst>`_, blockage for global placement only
     - 61546fe
     - partition
     - final, with the macros' clock branches
     - +0.348
     - 0
     - +0.067
     - 0
     - 0
     - 280,383
   * - `Timing of 1.5 <timing-1.5.rst>`_, without the blockage (trial)
     - 61546fe, blockage removed in a copy
     - partition
     - detailed route
     - +0.332
     - 0
     - +0.063
     - 0
     - 0
     - about 278,300 (66.5% with the SRAMs)
   * - `Release 1.5 <release-1.5.rst>`_
     - 458761c
     - partition
     - release run, SIGNOFF PASS
     - +0.440
     - 0
     - +0.053
     - 0
     - 0
     - 280,383
   * - `Release 1.5 <release-1.5.rst>`_
     - 458761c
     - top
     - release run, SIGNOFF PASS
     - +0.543
     - 0
     - +0.070
     - 0
     - 0
     - 323,703
   * - `Release 1.5 <release-1.5.rst>`_, release 1.4 rebuilt
     - 3b83845 by ``make signoff-1.4`` from a5708ab
     - both
     - SIGNOFF PASS at both levels, every figure equal to 1.4's
     - +0.040, +0.514
     - 0
     - +0.102, +0.103
     - 0
     - 0
     - 281,306, 327,274
   * - `Release 1.5 <release-1.5.rst>`_, rebuilt on a new machine
     - ffa241a
     - both
     - ``make signoff``, SIGNOFF PASS at both levels, record checks passed
     - +0.440, +0.543
     - 0
     - +0.053, +0.070
     - 0
     - 0
     - 280,383, 323,703
   * - `Release 1.5 <release-1.5.rst>`_, metal-only change trial
     - ffa241a, on the rebuilt layouts
     - both
     - metal-only change and its sign-off runs, SIGNOFF PASS at both levels
     - +0.440, +0.543
     - 0
     - +0.053, +0.070
     - 0
     - 0
     - 280,383, 323,703
   * - `Lane-load change <lane-load.rst>`_
     - 9f2eee4, clean clone
     - both
     - ``make signoff``, SIGNOFF PASS at both levels, record checks passed
     - +0.440, +0.812
     - 0
     - +0.053, +0.106
     - 0
     - 0
     - 280,383, 325,008
   * - `Lane-load change <lane-load.rst>`_
     - 9f2eee4, clean clone
     - both
     - ``make signoff-release``, SIGNOFF PASS at both levels
     - +0.440, +0.812
     - 0
     - +0.053, +0.106
     - 0
     - 0
     - 280,383, 325,008
   * - `Lane-load change <lane-load.rst>`_, metal-only change trial
     - 3f7ac73, on the working build
     - both
     - metal-only change and its sign-off runs, SIGNOFF PASS at both levels
     - +0.440, +0.812
     - 0
     - +0.053, +0.106
     - 0
     - 0
     - 280,383, 325,008

Other records:

* `Mutants <mutants.rst>`_: the first mutant draws and the sharper testbench.
* `CI <ci.rst>`_: the first full CI run on a clean checkout.
* `Routing <routing.rst>`_: the first routed layouts, the partition's
  sign-off run, the reset fix it led to, and the overflow that held up the
  top.
* `Review cases <review-cases.rst>`_: the second review's failing cases, the
  load and ring reset fix, and the release run that signed off both levels.
* `Closure <closure.rst>`_: the fixed outline, power and drop at full load,
  hold repaired in both modes with the ECO stage, and the top's setup margin.
* `Release 1.0 <release-1.0.rst>`_: the release run, its verdicts and every
  figure per level.
* `Timing of 1.0 <timing-1.0.rst>`_, `IR drop <ir.rst>`_ and `Latency <latency.rst>`_:
  the records of release 1.0. `Timing of 1.1 <timing-1.1.rst>`_: release
  1.1, and its transitions on sign-off's extraction.
* `SRAM release <sram-release.rst>`_: what the release script derives and
  the failed link of a withdrawn macro.
* `Register groups <power-groups.rst>`_: loads per crossing and power of
  every register group in release 1.0, the reason for the clock gates of 1.1.
* `Power 1.1 <power-1.1.rst>`_: each step of the power work of release 1.1,
  measured on routed layouts, and the register groups of 1.1.
* `Release 1.1 <release-1.1.rst>`_: the release run of 1.1, its verdicts and
  every figure per level. The IR drop record has a section on 1.1.
* `Spares 1.2 <spares-1.2.rst>`_: the trial layouts that decided the spare
  stage and the clock repair of release 1.2.
* `Release 1.2 <release-1.2.rst>`_ and `Timing of 1.2 <timing-1.2.rst>`_:
  the release run of 1.2, the release runs of the sign-off command, the
  trial metal-only change of both levels, and the figures against 1.1.
* `Release 1.3 <release-1.3.rst>`_ and `Timing of 1.3 <timing-1.3.rst>`_:
  the release run of 1.3, the metal-only change that wraps the crossing
  number, its sign-off, masks and spares, the first change file that the
  equivalence check failed, and the routes that reached Metal4 and Metal5
  before the change was bounded to Metal2 and Metal3.
* `Release 1.4 <release-1.4.rst>`_, `Timing of 1.4 <timing-1.4.rst>`_ and
  `Power 1.4 <power-1.4.rst>`_: the 160 MHz grade, the 1.2 layouts timed by
  group at 6.25 ns, the first 6.25 ns layouts, the first release run and
  the clock slew repair it led to, the release run, the release runs of the
  sign-off command, and the power by register group beside 1.3's.
* `Release 1.5 <release-1.5.rst>`_, `Timing of 1.5 <timing-1.5.rst>`_ and
  `Power 1.5 <power-1.5.rst>`_: the compact derivative, its first placement
  and global route with and without the blockage, the macros' own clock
  branches, the release run, release 1.4 rebuilt from its commit, and the
  power by register group beside 1.4's and at the real crossing rate.
* `Lane-load change <lane-load.rst>`_: the enable run that failed on 1.5's
  RTL, the change, its sign-off and release runs, the layout against
  1.5's, and the metal-only change trial on main's top.
