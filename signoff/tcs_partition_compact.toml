# Release 1.5, the compact derivative of the 160 MHz grade: the partition
include = "signoff/tcs_partition_compact.limits.toml"
design = "designs/tcs_partition.json"

# The layout's folder; a metal-only change run points it at its own result.
[vars]
layout = "build/tcs_partition/final"

[files]
synth = "build/tcs_partition/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# Port budgets, derived from the top's in the specification
[[timing.port]]
name = ["link_*"]                  # from the top's south port buffers
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["crossing_start", "crossing_index*", "config_load", "datapath_enable", "cutoff_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["hist_*", "packed_*"]      # to the pair merges, which take most of the cycle
modes = ["func"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 30.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The layout reads the PDK's own LEFs, so the checks read the same
[platform]
lef = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcs_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcs_partition.shift.sdc"]

# Power over the workload's full-load stretch, the same window as the top's
[power]
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# Buffer macros, from the project's SRAM release
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "build/sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "build/sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }
model = ["build/sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", "build/sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

# Clock-domain crossings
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
scheme = "reset"
from = ["load_active"]
modes = ["func"]
reason = "load_active from the top's crossing control only holds off the assertion of the shift stages' ring reset, which the tcs_reset_sync u_ring_clear releases on ring_clk"

[[crossing]]
scheme = "static"
from = ["u_ring.stages*"]
to = ["u_ring.held*"]
reason = "the held copies load from shift stages that stand still, and their load flag comes from the top's ring_update synchronizer through config_load"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first global placement"

# Clock gate check as a second bench, on the top around the partitions as the
# bench itself runs. It holds every gate on core_clk to the edges of its load
# condition, which the ports can't show, so a mutant that only costs power in
# a gate or its enable is caught here.
[[extra_bench]]
top = "gate_activity_tb"
files = ["rtl/tcs_sync.sv", "rtl/tcs_crossing.sv", "rtl/tcs_pair.sv", "rtl/tcs_cutoff.sv", "rtl/tcs_frame.sv",
         "rtl/tcs_top.sv", "tb/tcs_model_pkg.sv", "tb/tcs_tb.sv", "tests/gate_activity_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=enable", "+test=core_reset,load_idle", "+test=ring_update,load_gap"]
