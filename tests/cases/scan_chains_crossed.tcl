# Crosses scan chains 1 and 2 of a partition netlist for the scan check's own test
#
# The flop 100 links before the end of chain 1 and the flop 200 links before
# the end of chain 2 swap their scan inputs. scan_out[1] then shows the
# pattern of chain 2 after 100 cycles fewer than that chain's length, and
# scan_out[2] the pattern of chain 1 after 100 cycles more.
#
# usage: tclsh scan_chains_crossed.tcl NETLIST OUTPUT

lassign $argv netlist output
set file [open $netlist]
set statements [split [read $file] ";"]
close $file

# Drivers of nets
# A scan flop drives its Q net, a buffer, delay cell or inverter passes its
# input on (repair splits chain links into inverter pairs), and an assign
# makes an alias.
foreach index [lsearch -all -regexp $statements {\.SCD\(}] {
  set text [lindex $statements $index]
  regexp {\.Q\(([^()]*)\)} $text -> q_net
  regexp {\.SCD\(([^()]*)\)} $text -> scan_net
  set flop_at([string trim $q_net]) $index
  set scan_input($index) [string trim $scan_net]
  set scan_text($index) $scan_net
}
foreach index [lsearch -all -regexp $statements {^\s*sg13g2_(buf|dlygate|inv)}] {
  set text [lindex $statements $index]
  if {[regexp {\.A\(([^()]*)\)} $text -> input] && [regexp {\.[XY]\(([^()]*)\)} $text -> out]} {
    set passes([string trim $out]) [string trim $input]
  }
}
foreach text $statements {
  if {[regexp {^\s*assign\s+(.*\S)\s*=\s*(.*\S)\s*$} $text -> left right]} {
    set passes([string trim $left]) [string trim $right]
  }
}

proc flop_driving {net} {
  while {![info exists ::flop_at($net)]} {
    if {![info exists ::passes($net)]} {
      error "no scan flop drives $net"
    }
    set net $::passes($net)
  }
  return $::flop_at($net)
}

proc flop_before_end {chain links} {
  set flop [flop_driving "scan_out\[$chain\]"]
  for {set step 0} {$step < $links} {incr step} {
    set flop [flop_driving $::scan_input($flop)]
  }
  return $flop
}

# Swap
# The nets are copied as written, since an escaped name ends at its space.
set first [flop_before_end 1 100]
set second [flop_before_end 2 200]
foreach {flop other} [list $first $second $second $first] {
  set text [lindex $statements $flop]
  regsub {\.SCD\([^()]*\)} $text ".SCD($scan_text($other))" text
  lset statements $flop $text
  regexp {^\s*\S+\s+(\S+)} $text -> name
  puts "crossed: $name takes $scan_input($other)"
}

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
