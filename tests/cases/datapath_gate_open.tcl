# Netlist copy whose datapath clock gate is held open by its test enable

lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

set gate {(sg13g2_slgcp_1 \\u_datapath_gate\.u_gate\s+\([^;]*\.SCE\()[^)]*\)}
set count [regsub -all $gate $text {\1 1'b1)} text]
if {$count != 1} {
  puts stderr "datapath_gate_open: $count datapath gates found in $good, one expected"
  exit 1
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "datapath_gate_open: test enable of u_datapath_gate tied high in $bad"
