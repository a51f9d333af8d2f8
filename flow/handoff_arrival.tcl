# Clock arrival at the port budgets' reference registers of the final top, one mode and corner

source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
read_libraries $corner
read_db $layout_dir/final/final.odb

proc fail {message} {
  puts "handoff-arrival: FAIL $::env(MODE) $::corner, $message"
  exit 1
}

set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints
if {$::constraint_warnings > 0} {
  fail "$::constraint_warnings warnings while reading $::env(SDC)"
}
set_propagated_clock [all_clocks]

# Reference register and its early and late arrival, by clock
# The constraints choose the register whose clock arrival is nearest the
# tree's mean. A budget with a reference pin counts from that register's late
# arrival for -max inputs and -min outputs, and from its early arrival for
# -min inputs and -max outputs.
set table [open $::env(ARRIVAL_FILE) w]
puts $table "clock\treference_pin\tearly_ns\tlate_ns\tmean_ns"
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
  set reference [at_mean_arrival $clock]
  if {[llength $reference] != 4} {
    fail "$clock has no reference register ($reference)"
  }
  set pin [lindex $reference 3]
  utl::redirectStringBegin
  report_arrival -digits 6 $pin
  set text [utl::redirectStringEnd]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  set mean [mean_clock_arrival $clock]
  puts $table [join [list $clock [get_full_name $pin] $early $late [format %.6f $mean]] \t]
  puts "handoff-arrival: $::env(MODE) $corner $clock at [get_full_name $pin], early $early ns, late $late ns, mean [format %.3f $mean] ns"
}
close $table
