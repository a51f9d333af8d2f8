# Netlist copy whose datapath-side clock gates are all held open by their test enable

lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

# Level, its datapath units and its count of datapath-side gates: the
# datapath gate, the buffer's read gate and ten unit gates in the partition,
# the datapath gate and 14 unit gates at the top. The ring's gates stay as
# they are.
set partition [regexp -line {^module\s+tcs_partition\s*\(} $text]
set top [regexp -line {^module\s+tcs_top\s*\(} $text]
if {$partition && !$top} {
  set units {u_link_input u_router u_calibrator u_histogram u_buffer u_selector}
  set expected 12
} elseif {$top && !$partition} {
  set units {u_pair_west u_pair_east u_cutoff u_frame}
  set expected 15
} else {
  puts stderr "datapath_gate_open: $good defines neither tcs_partition nor tcs_top alone"
  exit 1
}

# Sort every gate by its instance name
set opened {}
foreach {match name} [regexp -all -inline {sg13g2_slgcp_1\s+\\(\S+)\s*\(} $text] {
  set unit [lindex [split $name .] 0]
  if {$name eq "u_datapath_gate.u_gate" || $unit in $units} {
    lappend opened $name
  } elseif {$unit ne "u_ring"} {
    puts stderr "datapath_gate_open: gate $name in $good is on no known branch"
    exit 1
  }
}

# Tie each test enable high
set count 0
foreach name $opened {
  regsub -all {[][{}()*+?.\\^$|]} $name {\\&} quoted
  set gate "(sg13g2_slgcp_1\\s+\\\\$quoted\\s+\\(\[^;\]*\\.SCE\\()\[^)\]*\\)"
  set found [regsub -all $gate $text {\1 1'b1)} text]
  if {$found != 1} {
    puts stderr "datapath_gate_open: test enable of $name found $found times in $good"
    exit 1
  }
  incr count
}
if {$count != $expected} {
  puts stderr "datapath_gate_open: $count datapath-side gates opened in $good, $expected expected: [lsort $opened]"
  exit 1
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "datapath_gate_open: test enable of $count datapath-side gates tied high in $bad"
