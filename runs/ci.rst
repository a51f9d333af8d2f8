CI on a clean checkout
======================

``.ci/run`` ran on a fresh clone of commit ed0bb42 with an empty home folder
and ``CI=true``, in 12 minutes 15 seconds on the 15-core machine::

    === function took 619 s
    === layout-partition took 16 s
    === equivalence took 10 s
    === signoff-early took 58 s
    11 passed, 0 failed

The function checks of both levels ran side by side with 7 threads each. Their
lines from the sign-off command:

.. list-table::
   :header-rows: 1

   * - Level
     - design
     - bench
     - coverage
     - mutants
   * - ``tcs_partition``
     - 14 of 14
     - 16 of 16
     - 3 of 3
     - 2 of 2, 319 s
   * - ``tcs_top``
     - 14 of 14
     - 16 of 16
     - 3 of 3
     - 2 of 2, 615 s

The equivalence check proved the partition's last netlist of the CI flow,
after detailed placement with its scan chains stitched, equal to the RTL with
``scan_en`` and ``scan_mode`` held at 0. The early sign-off runs passed sdc,
constrained and exceptions at both levels. The floorplan and scan target check
passed on the placed partition and failed, as it must, on the spoiled one.

The lock check reported "not applicable" in this trial because the clone had
no locked limits beside it; CI's own checkout has them.

After the review cases
----------------------

CI on a clean clone of commit 6d07a3e, with an empty ``HOME``, passed all 12
steps in 11 minutes 5 seconds. The new bench runs and the probe build with its
failing case added about half a minute; the two levels' mutant draws still
set the length.
