# Routing congestion map of a global route, from the gcell usage in its database

source [file join [file dirname [info script]] ../flow/common.tcl]

read_libraries
read_db $::env(ROUTE_DB)

set grid [[block] getGCellGrid]
if {$grid eq "NULL"} {
  puts "congestion-map: FAIL, $::env(ROUTE_DB) holds no global route"
  exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
# TopMetal1 carries the supply straps, which fill its gcells wherever they run.
set layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend layers [[[block] getTech] findLayer $name]
}

# A gcell that a macro or its halo touches is left out, because the macro's
# obstructions count as usage.
set halo [dbu [expr {$level eq "tcs_partition" ? $macro_halo : $partition_halo}]]
proc under_macro {x0 y0 x1 y1} {
  foreach inst [macros] {
    set box [$inst getBBox]
    if {$x1 > [$box xMin] - $::halo && $x0 < [$box xMax] + $::halo &&
        $y1 > [$box yMin] - $::halo && $y0 < [$box yMax] + $::halo} {
      return 1
    }
  }
  return 0
}

# Fullest layer of each gcell, macros apart
set die_x1 [[[block] getDieArea] xMax]
set die_y1 [[[block] getDieArea] yMax]
set worst {}
for {set row 0} {$row < [llength $ys]} {incr row} {
  for {set column 0} {$column < [llength $xs]} {incr column} {
    set x1 [expr {$column + 1 < [llength $xs] ? [lindex $xs [expr {$column + 1}]] : $die_x1}]
    set y1 [expr {$row + 1 < [llength $ys] ? [lindex $ys [expr {$row + 1}]] : $die_y1}]
    if {[under_macro [lindex $xs $column] [lindex $ys $row] $x1 $y1]} {
      set usage($column,$row) -1
      continue
    }
    set fill 0.0
    set fullest ""
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $column $row]
      if {$capacity > 0} {
        set ratio [expr {double([$grid getUsage $layer $column $row]) / $capacity}]
        if {$ratio > $fill} {
          set fill $ratio
          set fullest [$layer getName]
        }
      }
    }
    set usage($column,$row) $fill
    lappend worst [list $fill [microns [lindex $xs $column]] [microns [lindex $ys $row]] $fullest]
  }
}

# Map, north up, one character for a block of gcells
set step [expr {max(1, int(ceil([llength $xs] / 60.0)))}]
set marks " .:-=+*#%@"
set report [open $::env(REPORT) w]
puts $report "Fullest of Metal2 to Metal5 in each block of $step x $step gcells, in tenths of capacity"
puts $report "(@ is 90% or more, M a macro), with the y of each row in um"
for {set row [expr {[llength $ys] - 1}]} {$row >= 0} {incr row -$step} {
  set line [format "%7.1f " [microns [lindex $ys $row]]]
  for {set column 0} {$column < [llength $xs]} {incr column $step} {
    set fill -1
    for {set y [expr {max(0, $row - $step + 1)}]} {$y <= $row} {incr y} {
      for {set x $column} {$x < min($column + $step, [llength $xs])} {incr x} {
        set fill [expr {max($fill, $usage($x,$y))}]
      }
    }
    append line [expr {$fill < 0 ? "M" : [string index $marks [expr {min(9, int($fill * 10))}]]}]
  }
  puts $report $line
}
puts $report "\nFullest gcells"
foreach cell [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $cell fill x y layer
  puts $report [format "%5.1f%% at (%.1f, %.1f) um on %s" [expr {100 * $fill}] $x $y $layer]
}
close $report
puts "congestion-map: wrote $::env(REPORT)"
