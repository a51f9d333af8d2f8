# Top DEF copy with u_partition_3 moved 10 um east, which widens its channel to about 40 um

lassign $argv good bad

set file [open $good]
set text [read $file]
close $file

set component {(- u_partition_3 tcs_partition \+ (?:FIXED|PLACED) \( )(\d+)( \d+ \))}
if {![regexp $component $text -> head x tail]} {
  puts stderr "partition_moved: no placed u_partition_3 in $good"
  exit 1
}
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
  puts stderr "partition_moved: no units in $good"
  exit 1
}
regsub $component $text "\\1[expr {$x + 10 * $units}]\\3" text

set file [open $bad w]
puts -nonewline $file $text
close $file
puts "partition_moved: u_partition_3 moved 10 um east in $bad"
