# Partition netlist copy whose link register 5 has its clock pin left open

lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

set register {(\\u_link_input\.link_words\[5\]\$_DFF_PP0_\s+\([^;]*\.CLK\()[^)]*\)}
set count [regsub -all $register $text {\1)} text]
if {$count != 1} {
  puts stderr "clock_pin_open: $count clock pins of u_link_input.link_words\[5\] found in $good, one expected"
  exit 1
}

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "clock_pin_open: clock pin of u_link_input.link_words\[5\] left open in $bad"
