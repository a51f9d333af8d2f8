# tcs_partition, functional mode

# Clocks
create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_max_transition -clock_path 0.25 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Mode
# Held by mode: scan_mode and scan_en are low in functional operation.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Transition limit of the specification on every pin and port
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# core_clk: links from the top's port buffers
set links [get_ports link_data*]
set_input_delay {*}$core -max 3.0 $links
set_input_delay {*}$core -min 0.0 $links

# core_clk: crossing control, enable and cutoff entries from top registers
set from_top [get_ports {crossing_start crossing_index* config_load datapath_enable cutoff_*}]
set_input_delay {*}$core -max 3.5 $from_top
set_input_delay {*}$core -min 0.0 $from_top

# core_clk: histogram and packed cells to the pair merges
set to_pairs [get_ports {hist_* packed_*}]
set_output_delay {*}$core -max 4.3 $to_pairs
set_output_delay {*}$core -min 0.0 $to_pairs

# ring_clk: ring segment chain
set ring_inputs [get_ports {ring_in ring_shift}]
set_input_delay {*}$ring -max 30.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Resets
# Both resets are asserted asynchronously and released by a synchronizer in
# their own domain, so the raw ports get a bound instead of a clock. Of the
# 6.0 ns that one core cycle leaves after uncertainty, the top takes 4.5 ns
# to bring them here from its west edge and the partition 1.5 ns.
# load_active only holds off the ring reset of the shift stages, through the
# same kind of synchronizer, and takes the same bound.
set resets [get_ports {core_rst_n ring_rst_n load_active}]
set_max_delay 1.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Scan: chains 0 to 2 on core_clk, chain 3 on ring_clk
# The scan ports carry nothing in this mode, but once the chains are stitched
# they sit on register pins, so they get the budget of the other ports that
# face the top.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_input_delay {*}$core -max 3.5 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 3.5 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 3.5 [get_ports {scan_in[3]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$ring -max 3.5 [get_ports {scan_out[3]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[3]}]

# Crossing ring_clk to core_clk
# The held copies load from the shift stages only while the ring is still,
# qualified by the load flag from the top's ring_update synchronizer. The data
# needs a bounded delay, not a phase, so we bound it to one core cycle and
# drop the hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
