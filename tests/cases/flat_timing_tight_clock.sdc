# Functional mode with the core clock at 5 ns, which the top's and the partitions' paths cannot meet

create_clock -name core_clk -period 5.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
