include = ["signoff/tcs_top.limits.toml", "signoff/tcs_top.feed_points.toml", "signoff/tcs_top.common.toml"]

# Release 1.3: the top after the metal-only change that wraps the crossing
# number at 3563. The RTL and bench are the copies that make patches from
# eco/, and files.synth is that RTL synthesized with the unchanged script.
design = "eco/design.json"

# The change's layout, the 1.2 base it was made from, and the base's
# partition views, since the partition is not changed.
[vars]
layout = "build/metal_eco/tcs_top/final"
base = "build/tcs_top/final"
partition_views = "build/tcs_partition/views"

[files]
synth = "build/eco/tcs_top/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# "logic" is not kept, because the change alters the crossing number's next
# state on purpose; equivalence with the resynthesized RTL covers it.
[frozen]
start = "$base/final.def"
keep = ["base_layers", "pins", "outline", "ports"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "A metal-only change keeps every cell, fill included, on its master and place. Its nets are routed on Metal2 and Metal3, with Metal1 for pin access, so the layers from Via3 up keep every wire and via of the base."

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Clock gate check, as for the base, on the patched bench
[[extra_bench]]
top = "gate_activity_tb"
files = ["build/eco/src/tb/tcs_model_pkg.sv", "build/eco/src/tb/tcs_tb.sv", "tests/gate_activity_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=enable", "+test=core_reset,load_idle", "+test=ring_update,load_gap"]
