SRAM release
============

The new memory release withdraws the two-port macro
``RM_IHPSG13_2P_256x32_c2_bm_bist`` that the architecture first assumed, and
the buffer now uses three ``RM_IHPSG13_1P_64x64_c2_bm_bist`` per partition.
We do not keep a copy of the kit. ``make sram`` derives the release from the
installed PDK at build time: ``scripts/sram_release.sh`` copies the LEF,
Liberty, GDS, Verilog and CDL views of the kit's SRAM library into
``build/sram``, leaves out every file of the withdrawn macro, and writes a
``MANIFEST`` of checksums on which synthesis, layout and the checks depend.
The script stops when any copied file still names the withdrawn macro, or
when one of the seven views of the 64x64 macro (LEF, GDS, Verilog, CDL and
Liberty at the slow, typical and fast corners) is missing.

``make check-release`` then proves that the withdrawal holds. It links two
small netlists against the kit's standard cells and the release in OpenROAD.
``tests/cases/release_macro.v`` names the 64x64 macro and must link, so a
broken release cannot pass the check by failing everything.
``tests/cases/withdrawn_macro.v`` names the withdrawn macro and must fail with
"master not found". ``make check-release-selftest`` copies the release, puts
the kit's files of the withdrawn macro back in, and requires the check to fail
on that copy.

Run
---

Commit da8c8cd, on 2026-12-20 at 08:11 UTC, in a fresh clone with a build
folder of its own, so that the release was built from nothing::

    make sram check-release check-release-selftest

It finished in 6.5 seconds with exit 0. The lines that the scripts print::

    sram_release: 194 files in build/sram, RM_IHPSG13_2P_256x32_c2_bm_bist left out
    [WARNING STA-0198] .../tests/cases/withdrawn_macro.v line 9, module RM_IHPSG13_2P_256x32_c2_bm_bist not found. Creating black box for u_macro.
    [ERROR ORD-2013] instance u_macro LEF master RM_IHPSG13_2P_256x32_c2_bm_bist not found.
    check_release: PASS, RM_IHPSG13_2P_256x32_c2_bm_bist does not link against build/sram

and from the selftest, on the copy that holds the withdrawn macro again::

    [INFO ODB-0227] LEF file: .../build/sram/selftest/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef, created 1 library cells
    link_release: withdrawn_macro linked, 1 instances
    check_release: FAIL, withdrawn_macro links against build/sram/selftest
    check-release-selftest: PASS, the check failed on a release that holds RM_IHPSG13_2P_256x32_c2_bm_bist

What the release holds, counted in the kit and in ``build/sram`` after the
run:

.. list-table::
   :header-rows: 1

   * - View
     - Files in the kit
     - Withdrawn macro's files
     - Files in the release
   * - LEF
     - 28
     - 1
     - 27
   * - Liberty
     - 84
     - 3
     - 81
   * - GDS
     - 28
     - 1
     - 27
   * - Verilog
     - 32
     - 1
     - 31
   * - CDL
     - 28
     - 1
     - 27

The kit's data sheets (``doc``) are not copied. The 194 files that the script
reports are the 193 view files and the ``MANIFEST`` itself, which lists its
own name with the checksum of an empty file, because the list is written
into the folder that it lists. The entry does no harm, since it never
changes.

Apart from that entry, the release of the clone has the same files and
checksums as the release in the working build. The partition's synthesized
and final netlists in the working build name ``RM_IHPSG13_1P_64x64_c2_bm_bist``
three times each and the withdrawn macro nowhere, and the top's netlist names
no SRAM, since it holds the partitions as instances.

The check links at the slow corner only. It proves that a netlist naming the
withdrawn macro fails, and says nothing about the kit's other macros. The
release was not rebuilt in the working checkout, whose release the reference
build had made from the same kit.
