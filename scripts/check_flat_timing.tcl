# Flat timing of tcs_top with the partition's netlist and parasitics in all four instances

set check flat-timing
set mode $::env(MODE)
set run "$mode $::env(CORNER)"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] flat_design.tcl]

# Sign-off's 5% derates, whatever the SDC sets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

proc slack_ns {value} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no timed path ($value)"
  }
  return [format %.3f $value]
}

# Whole design
set setup_wns [slack_ns [worst_slack -max]]
set setup_tns [format %.3f [total_negative_slack -max]]
set hold_wns [slack_ns [worst_slack -min]]
set hold_tns [format %.3f [total_negative_slack -min]]

# Paths through a partition pin
set edge_pins [get_pins -of_objects [get_cells -filter "ref_name == tcs_partition"]]
if {[llength $edge_pins] == 0} {
  fail "no partition pins found"
}
foreach side {max min} {
  set worst [lindex [find_timing_paths -through $edge_pins -path_delay $side -sort_by_slack] 0]
  if {$worst eq ""} {
    fail "no path crosses a partition edge"
  }
  set edge_slack($side) [slack_ns [get_property $worst slack]]
  set edge_path($side) "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
}

# Paths
set paths $report_dir/paths.rpt
set options {-fields {cap slew input_pins} -digits 3 -sort_by_slack}
report_checks -path_delay max -group_path_count 3 {*}$options > $paths
report_checks -path_delay min -group_path_count 3 {*}$options >> $paths
report_checks -through $edge_pins -path_delay max -group_path_count 3 {*}$options >> $paths
report_checks -through $edge_pins -path_delay min -group_path_count 3 {*}$options >> $paths
report_checks -path_delay max -group_path_count 10 -format end -digits 3 -sort_by_slack >> $paths
report_checks -path_delay min -group_path_count 10 -format end -digits 3 -sort_by_slack >> $paths

# Figures
set summary [open $report_dir/summary.rpt w]
foreach {figure value} [list setup_wns_ns $setup_wns setup_tns_ns $setup_tns hold_wns_ns $hold_wns \
    hold_tns_ns $hold_tns edge_setup_wns_ns $edge_slack(max) edge_hold_wns_ns $edge_slack(min)] {
  puts $summary [format "%-6s %-5s %-20s %s" $mode $::env(CORNER) $figure $value]
}
puts $summary "worst setup across an edge: $edge_path(max)"
puts $summary "worst hold across an edge: $edge_path(min)"
close $summary
puts "$check: $run, setup WNS $setup_wns ns, TNS $setup_tns ns, hold WNS $hold_wns ns"
puts "$check: $run, across partition edges setup $edge_slack(max) ns ($edge_path(max)), hold $edge_slack(min) ns ($edge_path(min))"

# Limits
set misses 0
if {$setup_wns < 0} {
  puts "$check: FAIL $run, setup slack $setup_wns ns, TNS $setup_tns ns"
  incr misses
}
if {$hold_wns < 0} {
  puts "$check: FAIL $run, hold slack $hold_wns ns, TNS $hold_tns ns"
  incr misses
}
if {$misses > 0} {
  report_checks -path_delay max -format end -digits 3 -sort_by_slack -group_path_count 5 -slack_max 0
  report_checks -path_delay min -format end -digits 3 -sort_by_slack -group_path_count 5 -slack_max 0
  exit 1
}
puts "$check: PASS $run, setup $setup_wns ns, hold $hold_wns ns"
