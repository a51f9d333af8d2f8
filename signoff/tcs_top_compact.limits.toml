# rize-tcs top level, compact derivative of the 160 MHz grade: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 32000                      # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 1.0                  # the top's share of the 3% static drop; the partitions hold 2.0

[routing]
top_layer = "TopMetal1"            # top signals to TopMetal1
top_supply_layer = "TopMetal2"     # TopMetal2 for power

# Clocks, by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 6.25                   # 160 MHz, four core cycles per crossing
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0                   # 20 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz on every clock
uncertainty_ns = [0.05, 0.25]

# Port budgets, by interface and mode

[[timing.port]]
name = ["link_*"]                  # front-end links, aligners abut
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = ["crossing_strobe", "counter_reset"]
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["lane_*"]                  # serializer lanes
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["ring_*"]                  # register ring, on ring_clk
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["*"]                       # every port during scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput and latency, from the workload run of the bench

[[goal]]
figure = "bench_throughput"        # FIGURE throughput: cells accepted per three core cycles
min = 64

[[goal]]
figure = "bench_latency_min_crossings"
min = 9

[[goal]]
figure = "bench_latency_max_crossings"
max = 9

# Compact outline: at least 10% less than the 160 MHz grade's 3,890,092 um2

[[goal]]
figure = "die_area_um2"
max = 3500000

# Full-load power: as the 160 MHz grade (94.0 mW x 160/137), at the typical
# corner over the workload's full-load stretch, whose traffic is set per core
# cycle

[[goal]]
figure = "power_mw"
max = 109.7
