# tcs_top, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition -clock_path 0.25 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Held by mode: the tester holds scan_mode and scan_en high while the chains
# shift. Capture cycles are not timed here.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit of the specification on every pin and port
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# Chains by clock: 4p to 4p+2 and 16 to 18 on core_clk, 4p+3 and 19 on ring_clk
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set ring_chains {3 7 11 15 19}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set ring_scan_in [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {format {scan_out[%d]} $chain}]]

# core_clk: data ports, the core reset and the core chains
# With scan_mode high the core reset goes straight to every core register, so
# it is timed here like any other input.
set core_inputs [concat [get_ports {link_data* crossing_strobe counter_reset core_rst_n}] $core_scan_in]
set core_outputs [concat [get_ports lane_*] $core_scan_out]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# ring_clk: ring ports, the ring reset and the ring chains
set ring_inputs [concat [get_ports {ring_in ring_shift ring_update ring_rst_n}] $ring_scan_in]
set ring_outputs [concat [get_ports ring_out] $ring_scan_out]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Crossing ring_clk to core_clk
# Every chain keeps to one clock, and with scan_en high no register takes its
# functional input, so no shift path crosses between the clocks. The
# functional paths, ring_update among them, keep a bound of one shift period
# and no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
