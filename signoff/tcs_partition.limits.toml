# rize-tcs partition: the specification's limits (port budgets are derived in the specification)

kind = "block"
kit = "ihp-sg13g2"
cells = 34000                      # ceiling: twice the partition's estimate of 17,000

[limits]
ir_drop_pct = 2.0                  # the partition's share of the 3% static drop; the top holds 1.0

[routing]
top_layer = "TopMetal1"            # partitions route Metal1 to TopMetal1
top_supply_layer = "TopMetal1"

# Clocks, by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.299                  # 137 MHz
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

# Outline, fixed at RTL freeze: the frozen netlist's cells, as scan flops, and
# its three SRAMs at 52% utilization (765.12 x 1035.72 um)

[[goal]]
figure = "die_area_um2"
max = 793000

# Full-load power, release 1.1: the partition's standard cells at least 20%
# below release 1.0 (15.04 of 21.96 mW with its three SRAMs)

[[goal]]
figure = "power_mw"
max = 18.9
