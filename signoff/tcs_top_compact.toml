# Release 1.5, the compact derivative of the 160 MHz grade: the top
include = ["signoff/tcs_top_compact.limits.toml", "signoff/tcs_top.feed_points.toml"]
design = "design.json"

# The layout's folder and the partition's views; a metal-only change run
# points them at its own result and its base.
[vars]
layout = "build/tcs_top/final"
partition_views = "build/tcs_partition/views"

[files]
synth = "build/tcs_top/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Clock gate check as a second bench of the same core. It wraps the bench and
# holds every gate on core_clk to the edges of its load condition, which the
# ports can't show, so a mutant that only costs power in a gate or its enable
# is caught here. One run for each bench run with enables, core resets and
# loads.
[[extra_bench]]
top = "gate_activity_tb"
files = ["tb/tcs_model_pkg.sv", "tb/tcs_tb.sv", "tests/gate_activity_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=enable", "+test=core_reset,load_idle", "+test=ring_update,load_gap"]

# Scan ports in functional mode, which the specification's limits leave open
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# The layout reads the PDK's own LEFs, so the checks read the same
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcs_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcs_top.shift.sdc"]

# Power and supply entry
# Power and drop are taken over the workload's full-load stretch, between its
# busy_start_ns and busy_end_ns figures, and leave out the ring load and the
# idle window before it. The partition's run uses the same window.
# Chip integration feeds every TopMetal2 strap at its west and east end on the
# die edge. The block pins cover each whole strap, which would feed it along
# its full length, so the feed points are given as sources in the included
# signoff/tcs_top.feed_points.toml, which make feed-points writes from the
# straps of the final layout.
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Buffer macros inside the partitions, from the project's SRAM release
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "build/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "build/sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# Hardened partition, four instances
[[macro]]
name = "tcs_partition"
lef = "$partition_views/tcs_partition.lef"
gds = "$partition_views/tcs_partition.gds"
lib = { slow = "$partition_views/tcs_partition_slow.lib", typical = "$partition_views/tcs_partition_typ.lib", fast = "$partition_views/tcs_partition_fast.lib" }
model = ["rtl/tcs_partition.sv"]

# Clock-domain crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_partition_*.core_rst_n", "u_partition_*.ring_rst_n"]
modes = ["func"]
reason = "every partition releases core_rst_n and ring_rst_n through its own tcs_reset_sync on core_clk and ring_clk, which the partition's run checks as reset crossings. The top reads the partition as its abstract, so here the resets end at its input pins"

[[crossing]]
scheme = "other"
from = ["u_crossing.load_active"]
to = ["u_partition_*.load_active"]
modes = ["func"]
reason = "in every partition load_active only holds off the assertion of the shift stages' ring reset, through its own tcs_reset_sync u_ring_clear, which the partition's run checks as a reset crossing. Here the signal ends at the abstract's pin"

[[crossing]]
scheme = "reset"
from = ["u_crossing.load_active"]
modes = ["func"]
reason = "load_active only holds off the assertion of the top's shift stages' ring reset, which the tcs_reset_sync u_ring_clear releases on ring_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released by tcs_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan_mode routes each reset straight from its port to the registers, so the tester controls it"

[[crossing]]
scheme = "synchroniser"
from = ["ring_update"]
reason = "crossing control sees ring_update through one two-stage synchronizer and acts on its rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.released"]
to = ["u_crossing.u_ring_reset_sync.meta"]
modes = ["func"]
reason = "crossing control sees the released ring reset through its own synchronizer and drops a pending load"

[[crossing]]
scheme = "qualified"
from = ["u_ring.stages*"]
to = ["u_ring.held*"]
reason = "the held copies load from the shift stages only under the load flag, which follows from the ring_update synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"
