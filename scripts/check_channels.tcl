# Partition row, channels and utilization on the final layouts

set level $::env(LEVEL)
set run $level
set channel_limit 30.0
set report [open $::env(REPORT) w]
set misses {}

proc fail {message} {
  puts "channels: FAIL $::run, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc figure {name value} {
  puts $::report [format "%-14s %-40s %s" $::level $name $value]
  puts "channels: $::run, $name: $value"
}

# Layout
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
read_lef [need_file $cell_dir/lef/sg13g2_tech.lef]
read_lef [need_file $cell_dir/lef/sg13g2_stdcell.lef]
read_lef [need_file $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
if {$level eq "tcs_top"} {
  read_lef [need_file $::env(PARTITION_LEF)]
}
read_def [need_file $::env(DEF)]
source [need_file $::env(SETTINGS)]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc area {box} {
  return [expr {[microns [$box dx]] * [microns [$box dy]]}]
}

if {$level eq "tcs_partition"} {

  # Utilization settings
  foreach name {core_utilization eco_utilization_budget} {
    if {![info exists $name] || ![string is double -strict [set $name]]} {
      fail "no $name in $::env(SETTINGS)"
    }
  }
  if {![info exists utilization_band] || [llength $utilization_band] != 2 ||
      ![string is double -strict [lindex $utilization_band 0]] ||
      ![string is double -strict [lindex $utilization_band 1]] ||
      [lindex $utilization_band 0] >= [lindex $utilization_band 1]} {
    fail "no utilization_band of two ascending figures in $::env(SETTINGS)"
  }

  # Utilization
  # The start target and the ECO budget, like the floorplan, count cells and
  # SRAMs over the whole core. The second pair counts the cells over the core
  # that the SRAMs leave, without and with fill.
  set core_area [area [$block getCoreArea]]
  set macro_area 0.0
  set cell_area 0.0
  set fill_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
    } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      set fill_area [expr {$fill_area + $size}]
    } else {
      set cell_area [expr {$cell_area + $size}]
    }
  }
  if {$cell_area <= 0 || $macro_area <= 0 || $core_area <= $macro_area} {
    fail "no cells or SRAMs in [file tail $::env(DEF)]"
  }
  set free_area [expr {$core_area - $macro_area}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  figure "utilization setting" $core_utilization%
  figure "utilization band" [join $utilization_band " to "]%
  figure "ECO utilization budget" $eco_utilization_budget%
  figure "core" "[format %.0f $core_area] um2"
  figure "SRAMs" "[format %.0f $macro_area] um2"
  figure "cells" "[format %.0f $cell_area] um2"
  figure "fill and tap cells" "[format %.0f $fill_area] um2"
  figure "cells and SRAMs over core" [format %.1f%% $utilization]
  figure "cells over core without SRAMs" [format %.1f%% [expr {100.0 * $cell_area / $free_area}]]
  figure "cells and fill over the same" [format %.1f%% [expr {100.0 * ($cell_area + $fill_area) / $free_area}]]
  lassign $utilization_band band_low band_high
  if {$core_utilization < $band_low || $core_utilization > $band_high} {
    lappend misses [format "utilization setting %g%%, outside the band of %g to %g%%" \
      $core_utilization $band_low $band_high]
  }
  if {$utilization > $eco_utilization_budget} {
    lappend misses [format "cells and SRAMs over core %.1f%%, above the ECO budget of %g%%" \
      $utilization $eco_utilization_budget]
  }

} else {

  # Partitions from the west
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tcs_partition"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] partitions placed, four expected"
  }
  set die [$block getDieArea]
  foreach inst $partitions {
    set box [$inst getBBox]
    figure [$inst getName] [format "%.2f %.2f um, %s, %.2f by %.2f um" [microns [$box xMin]] \
      [microns [$box yMin]] [$inst getOrient] [microns [$box getDX]] [microns [$box getDY]]]
  }

  # Channels
  figure "channel setting" "$partition_channel um"
  for {set index 1} {$index < 4} {incr index} {
    set west [lindex $partitions [expr {$index - 1}]]
    set east [lindex $partitions $index]
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    set pair "[$west getName] to [$east getName]"
    figure "channel $pair" [format "%.2f um" $channel]
    if {$channel <= 0 || $channel > $channel_limit} {
      lappend misses "channel $pair is [format %.2f $channel] um, limit $channel_limit um"
    }
  }

  # One row, links south
  # Every link pin of a partition must lie on the instance's south edge,
  # and every link port on the die's south edge.
  set south [[[lindex $partitions 0] getBBox] yMin]
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] != $south} {
      lappend misses "[$inst getName] is off the row, at y [format %.2f [microns [$box yMin]]] um"
    }
    set links 0
    set off_edge 0
    foreach iterm [$inst getITerms] {
      if {![string match link_data* [[$iterm getMTerm] getName]]} {
        continue
      }
      incr links
      if {[[$iterm getBBox] yMin] > [$box yMin] + $units} {
        incr off_edge
      }
    }
    figure "[$inst getName] link pins" "$links, $off_edge off the south edge"
    if {$links != 128 || $off_edge > 0} {
      lappend misses "[$inst getName] has $links link pins, $off_edge of them off its south edge"
    }
  }
  set ports 0
  set off_edge 0
  foreach bterm [$block getBTerms] {
    if {[string match link_data* [$bterm getName]]} {
      incr ports
      if {[[$bterm getBBox] yMin] > [$die yMin]} {
        incr off_edge
      }
    }
  }
  figure "link ports" "$ports, $off_edge off the south edge"
  if {$ports != 512 || $off_edge > 0} {
    lappend misses "$ports link ports, $off_edge of them off the south edge"
  }
}
close $report

foreach message $misses {
  puts "channels: FAIL $run, $message"
}
if {[llength $misses] > 0} {
  exit 1
}
puts "channels: PASS $run"
