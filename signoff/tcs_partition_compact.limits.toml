# rize-tcs partition, compact derivative of the 160 MHz grade: the specification's limits (port budgets are derived in the specification)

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

# Compact outline: at least 10% less than the 160 MHz grade's 761,883 um2

[[goal]]
figure = "die_area_um2"
max = 685000

# Full-load power: as the 160 MHz grade (18.9 mW x 160/137), since the
# workload's traffic is set per core cycle

[[goal]]
figure = "power_mw"
max = 22.0
