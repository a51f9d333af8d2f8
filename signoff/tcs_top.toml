include = ["signoff/tcs_top.limits.toml", "signoff/tcs_top.feed_points.toml", "signoff/tcs_top.common.toml"]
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
