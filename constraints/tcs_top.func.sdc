# tcs_top, functional mode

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

# core_clk: front-end links, south edge
set links [get_ports link_data*]
set_input_delay {*}$core -max 2.6 $links
set_input_delay {*}$core -min 0.0 $links

# core_clk: strobe and counter reset, west edge
set strobes [get_ports {crossing_strobe counter_reset}]
set_input_delay {*}$core -max 3.0 $strobes
set_input_delay {*}$core -min 0.0 $strobes

# core_clk: serializer lanes, north edge
set lanes [get_ports lane_*]
set_output_delay {*}$core -max 3.6 $lanes
set_output_delay {*}$core -min 0.0 $lanes

# ring_clk: register ring, west edge
set ring_inputs [get_ports {ring_in ring_shift}]
set_input_delay {*}$ring -max 25.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 25.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# Asynchronous inputs
# Both resets are asserted asynchronously and released by a synchronizer in
# their own domain at each level, and ring_update is seen only through the
# synchronizer in crossing control. One core cycle from the west pins to every
# synchronizer keeps an update within the one-crossing uncertainty that the
# interface allows, and lets the core domain see a ring reset within three
# cycles. Of the 6.0 ns that the cycle leaves after uncertainty, the top takes
# 4.5 ns, to its own synchronizers and to the partitions' reset pins, and
# each partition 1.5 ns behind its pins. Hold is not checked on these paths.
set asynchronous [get_ports {core_rst_n ring_rst_n ring_update}]
set_max_delay 4.5 -ignore_clock_latency -from $asynchronous
set_false_path -hold -from $asynchronous

# Scan: chains 4p to 4p+2 and 16 to 18 on core_clk, 4p+3 and 19 on ring_clk
# The scan ports carry nothing in this mode, but once the chains are stitched
# they sit on register pins. A budget of 1.0 ns leaves about 2.5 ns for the
# wire from the east edge to partition 0.
set core_chains {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18}
set ring_chains {3 7 11 15 19}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set ring_scan_in [get_ports [lmap chain $ring_chains {format {scan_in[%d]} $chain}]]
set ring_scan_out [get_ports [lmap chain $ring_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 1.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 1.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_input_delay {*}$ring -max 1.0 $ring_scan_in
set_input_delay {*}$ring -min 0.0 $ring_scan_in
set_output_delay {*}$ring -max 1.0 $ring_scan_out
set_output_delay {*}$ring -min 0.0 $ring_scan_out

# Crossing ring_clk to core_clk
# The held copies load from the shift stages only while the ring is still,
# qualified by the load flag from the ring_update synchronizer, and the
# released ring reset enters crossing control through its own synchronizer.
# Both need a bounded delay, not a phase, so we bound them to one core cycle
# and drop the hold check.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Crossing core_clk to ring_clk
# load_active from crossing control only holds off the assertion of the shift
# stages' ring reset, and the stages' own reset synchronizer releases it on
# ring_clk. It needs a bounded delay, so that the hold-off ends within a core
# cycle of the last copy, and no phase.
set_max_delay 6.25 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
