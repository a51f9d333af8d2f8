# Holds a placed level and its layout settings to the floorplan and scan targets

set level $::env(LEVEL)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
source $::env(SETTINGS)

set lefs [list $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
if {$level eq "tcs_top"} {
  lappend lefs $::env(PARTITION_VIEWS)/tcs_partition.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set results {}
set failures 0

proc microns {value} {
  return [expr {double($value) / $::units}]
}

proc result {ok item detail} {
  lappend ::results [format "%-4s %-34s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc macros {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $found]
}

# Side of the instance that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr count
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) > abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Edge of the die that a port's pin lies on
proc port_edge {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc port_x {bterm} {
  set box [$bterm getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc bus_bit {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

proc layer_index {name} {
  return [lsearch {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} $name]
}

# Die and core against the settings, in database units
proc outline_result {item box setting} {
  set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set wanted [lmap value $setting {expr {round($value * $::units)}}]
  result [expr {$found eq $wanted}] $item \
    "[lmap value $found {format %.2f [microns $value]}], settings [lmap value $setting {format %.2f $value}]"
}

set core [$block getCoreArea]
outline_result "die as in the settings" [$block getDieArea] $die_area
outline_result "core as in the settings" $core $core_area

# Keep-outs: no cell within a macro's halo
set halo [expr {$level eq "tcs_partition" ? $macro_halo : $partition_halo}]
set halo_dbu [expr {round($halo * $units) - 1}]
set intruders 0
set all_macros [macros]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $all_macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
        [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "keep-out $halo um around macros" "$intruders cells inside"

# Routing layers from the settings
set top_signal_layer [lindex [split $signal_layers -] 1]
result [expr {$top_signal_layer eq "TopMetal1"}] "top signal layer" $top_signal_layer

# Spare cells, by their name prefix
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr spare_cells
  }
}
result [expr {$spare_cells > 0}] "spare cells placed" [format "%d cells, %.1f um2" $spare_cells $spare_area]

if {$level eq "tcs_partition"} {

  # Utilization band from the settings
  set band_given [expr {[info exists utilization_band] && [llength $utilization_band] == 2}]
  if {$band_given} {
    lassign $utilization_band band_low band_high
    set band_given [expr {[string is double -strict $band_low] && [string is double -strict $band_high] &&
      $band_low < $band_high}]
  }
  if {$band_given} {
    set band [format "%g to %g%%" $band_low $band_high]
  } else {
    set band "band unset"
  }
  set setting_given [expr {[info exists core_utilization] && [string is double -strict $core_utilization]}]
  if {!$band_given} {
    result 0 "utilization setting, $band" "no utilization_band of two ascending figures in the settings"
  } elseif {!$setting_given} {
    result 0 "utilization setting $band" "no core_utilization in the settings"
  } else {
    result [expr {$core_utilization >= $band_low && $core_utilization <= $band_high}] \
      "utilization setting $band" $core_utilization
  }

  # Utilization at the floorplan
  # The target counts the synthesized cells, every flop as its scan twin, the
  # SRAMs and the spare cells over the core. The rest is taken from the
  # floorplan's DEF in a database of its own, because placement has added
  # repair buffers since.
  set floorplan_db [odb::dbDatabase_create]
  foreach lef $lefs {
    odb::read_lef $floorplan_db $lef
  }
  set floorplan [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
  set area 0.0
  set twins 0
  foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} {
      set twin [$floorplan_db findMaster sg13g2_s$base]
      if {$twin ne "NULL"} {
        set master $twin
        incr twins
      }
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set floorplan_core [$floorplan getCoreArea]
  set utilization [expr {100.0 * ($area + $spare_area) / ([microns [$floorplan_core dx]] * [microns [$floorplan_core dy]])}]
  set detail [format "%.1f%% with %d flops as scan flops and %.1f um2 of spares" $utilization $twins $spare_area]
  if {$band_given} {
    result [expr {$utilization >= $band_low && $utilization <= $band_high}] "floorplan utilization $band" $detail
  } else {
    result 0 "floorplan utilization, $band" $detail
  }

  result [expr {$top_strap_layer eq "TopMetal1"}] "supply pins on TopMetal1" $top_strap_layer

  # SRAM columns
  set srams [lmap inst [macros] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist"} continue
    set inst
  }]
  result [expr {[llength $srams] == 3}] "three SRAM macros" [llength $srams]
  if {[llength $srams] == 3} {
    lassign $srams column_a column_b column_c
    set turned 1
    foreach inst $srams {
      if {[$inst getOrient] ni {R90 R270 MXR90 MYR90}} {
        set turned 0
      }
    }
    result $turned "SRAMs turned a quarter" [lmap inst $srams {$inst getOrient}]
    set faces [lmap inst $srams {pin_side $inst}]
    result [expr {$faces eq {east west east}}] "pins of A, B, C face E, W, E" $faces
    set box_a [$column_a getBBox]
    set box_b [$column_b getBBox]
    set box_c [$column_c getBBox]
    result [expr {[$box_a xMin] == [$core xMin]}] "column A on the west core edge" \
      [format "%.2f" [microns [$box_a xMin]]]
    set channel [microns [expr {[$box_b xMin] - [$box_a xMax]}]]
    result [expr {$channel >= 50.0}] "channel A to B at least 50 um" [format %.2f $channel]
    set back [microns [expr {[$box_c xMin] - [$box_b xMax]}]]
    result [expr {$back >= 0.0 && $back <= 2 * $macro_halo}] "B and C back to back" [format %.2f $back]
    set aligned [expr {[$box_a yMin] == [$box_b yMin] && [$box_b yMin] == [$box_c yMin]}]
    set top_gap [microns [expr {[$core yMax] - [$box_a yMax]}]]
    result [expr {$aligned && $top_gap < 10.0}] "columns side by side at the top" \
      [format "top %.2f um below the core edge" $top_gap]
  }

  # Pins: links south in bit order, the rest north, buses on the east half
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set misplaced {}
  set previous -1e9
  set ordered 1
  foreach bterm [lsort -dictionary -command {apply {{a b} {
      expr {[bus_bit [$a getName]] - [bus_bit [$b getName]]}}}} [$block getBTerms]] {
    set name [$bterm getName]
    set edge [port_edge $bterm]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match link_data* $name]} {
      if {$edge ne "south"} {
        lappend misplaced "$name $edge"
      }
      set x [port_x $bterm]
      if {$x <= $previous} {
        set ordered 0
      }
      set previous $x
    } elseif {$edge ne "north"} {
      lappend misplaced "$name $edge"
    } elseif {[regexp {^(hist_|packed_|cutoff_)} $name]} {
      set box [$bterm getBBox]
      if {[$box xMin] < $middle} {
        lappend misplaced "$name west half"
      }
    }
  }
  result [expr {[llength $misplaced] == 0}] "pin sides" [lrange $misplaced 0 4]
  result $ordered "links in bit order from the west" ""

  # Pins clear of macros and halos
  # Only a macro whose halo reaches the core edge on the pin's side counts.
  # Rows between a macro and the edge, as under the SRAM columns, leave its
  # pins reachable.
  set halo_width [expr {round($macro_halo * $units)}]
  set covered {}
  set edge_pins 0
  foreach bterm [$block getBTerms] {
    set edge [port_edge $bterm]
    if {[$bterm getSigType] ne "SIGNAL" || $edge eq "inside"} {
      continue
    }
    incr edge_pins
    set box [$bterm getBBox]
    foreach macro $all_macros {
      set keep [$macro getBBox]
      set x0 [expr {[$keep xMin] - $halo_width}]
      set y0 [expr {[$keep yMin] - $halo_width}]
      set x1 [expr {[$keep xMax] + $halo_width}]
      set y1 [expr {[$keep yMax] + $halo_width}]
      switch $edge {
        north { set over [expr {$y1 >= [$core yMax] && [$box xMax] > $x0 && [$box xMin] < $x1}] }
        south { set over [expr {$y0 <= [$core yMin] && [$box xMax] > $x0 && [$box xMin] < $x1}] }
        east  { set over [expr {$x1 >= [$core xMax] && [$box yMax] > $y0 && [$box yMin] < $y1}] }
        west  { set over [expr {$x0 <= [$core xMin] && [$box yMax] > $y0 && [$box yMin] < $y1}] }
      }
      if {$over} {
        lappend covered [format "%s at %.2f %.2f over %s" [$bterm getName] [port_x $bterm] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$macro getName]]
      }
    }
  }
  result [expr {$edge_pins > 0 && [llength $covered] == 0}] "pins clear of macros and halos" \
    [expr {[llength $covered] ? [lrange $covered 0 2] : "none of $edge_pins edge pins"}]

} else {

  # Outline and partition row
  set die [$block getDieArea]
  set aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($aspect - 2.5) < 1e-3}] "outline 5:2" [format %.4f $aspect]
  set partitions [macros]
  result [expr {[llength $partitions] == 4}] "four partitions" [llength $partitions]
  set orients [lmap inst $partitions {$inst getOrient}]
  result [expr {$orients eq {R0 MY R0 MY}}] "0 and 2 as drawn, 1 and 3 mirrored" $orients
  set widest 0.0
  set row 1
  for {set index 1} {$index < [llength $partitions]} {incr index} {
    set west [[lindex $partitions [expr {$index - 1}]] getBBox]
    set east [[lindex $partitions $index] getBBox]
    set widest [expr {max($widest, [microns [expr {[$east xMin] - [$west xMax]}]])}]
    if {[$east yMin] != [$west yMin]} {
      set row 0
    }
  }
  result [expr {$widest <= 30.0}] "channels at most 30 um" [format %.2f $widest]
  set south [microns [expr {[[[lindex $partitions 0] getBBox] yMin] - [$die yMin]}]]
  result [expr {$row && $south > 20.0 && $south < 30.0}] "row along the south, margin about 25 um" \
    [format %.2f $south]
  result [expr {$supply_layer eq "TopMetal2"}] "supply on TopMetal2" $supply_layer

  # Top signals kept off the partitions on every routing layer
  set covered {}
  foreach inst $partitions {
    set box [$inst getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set found 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        if {[[$shape getTechLayer] getName] eq $layer &&
            [$shape xMin] - [$box xMin] <= 2 * $units && [$box xMax] - [$shape xMax] <= 2 * $units &&
            [$shape yMin] - [$box yMin] <= 2 * $units && [$box yMax] - [$shape yMax] <= 2 * $units} {
          set found 1
        }
      }
      if {!$found} {
        lappend covered "[$inst getName] $layer"
      }
    }
  }
  result [expr {[llength $covered] == 0}] "routing blockages over partitions" [lrange $covered 0 3]

  # Pins: links below their partition pins, lanes north, ring and strobe
  # west, scan east
  set misplaced {}
  set far 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set edge [port_edge $bterm]
    switch -glob $name {
      link_data* {
        set want south
        set bit [bus_bit $name]
        set inst [$block findInst "u_partition_[expr {$bit / 128}]"]
        set pin_box [[$inst findITerm "link_data\[[expr {$bit % 128}]\]"] getBBox]
        set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        if {abs($pin_x - [port_x $bterm]) > 1.0} {
          incr far
        }
      }
      lane_* { set want north }
      scan_* { set want east }
      default { set want west }
    }
    if {$edge ne $want} {
      lappend misplaced "$name $edge"
    }
  }
  result [expr {[llength $misplaced] == 0}] "pin sides" [lrange $misplaced 0 4]
  result [expr {$far == 0}] "links below their partition pins" "$far more than 1 um off"
}

# Scan chains
# Each scan input and each scan_out port is traced back through buffers and
# inverters to the flop Q or scan_in port that feeds it. The chains are then
# followed from scan_in to scan_out through those links.
proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

# The clock tree of a routed layout builds some levels from inverters, so
# inverters are followed as buffers are.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return none
}

# Source of a net: {flop name or port name, inversions}
proc chain_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return [list [$inst getName] $inversions]
    }
    if {![is_repeater $inst]} {
      break
    }
    if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list none $inversions]
}

# A synchronizer's first stage: its output goes only to the data input of
# one flop, and its own input comes from no flop of its clock.
proc first_stage {inst clock} {
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
    return 0
  }
  foreach driver [[[$inst findITerm D] getNet] getITerms] {
    if {[$driver isOutputSignal] && [is_scan_flop [$driver getInst]] &&
        [clock_root [[$driver getInst] findITerm CLK]] eq $clock} {
      return 0
    }
  }
  return 1
}

# Spare flops are counted apart. They stay in the links, so that a spare
# stitched into a chain is found on it.
set flops 0
set spare_flops 0
set chained_spares {}
set plain 0
set inverted 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lassign [chain_source [[$inst findITerm SCD] getNet]] source inversions
    lappend next($source) [$inst getName]
    if {[is_spare $inst]} {
      incr spare_flops
      if {$source ne "none"} {
        lappend chained_spares [$inst getName]
      }
      continue
    }
    incr flops
    if {$inversions % 2} {
      incr inverted
    }
  } elseif {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {$plain == 0}] "every flop a scan flop" "$plain plain flops"
result [expr {$inverted == 0}] "no inversion between chain stages" "$inverted inverted links"
result 1 "spare flops, counted apart" $spare_flops

set chain $scan_first_chain
set traced 0
foreach {clock count} $scan_chains {
  for {set index 0} {$index < $count} {incr index} {
    set port "scan_in\[$chain\]"
    set end [lindex [chain_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] 0]
    set length 0
    set clocks {}
    set problem ""
    set current $port
    set steps 0
    while {$current ne $end} {
      if {![info exists next($current)] || [llength $next($current)] != 1} {
        set problem [format "%d scan loads after %d flops" \
          [expr {[info exists next($current)] ? [llength $next($current)] : 0}] $length]
        break
      }
      set current [lindex $next($current) 0]
      set inst [$block findInst $current]
      incr steps
      if {[is_spare $inst]} {
        lappend chained_spares $current
      } else {
        lappend clocks [clock_root [$inst findITerm CLK]]
        incr length
      }
      if {$steps > $flops + $spare_flops} {
        set problem "loops"
        break
      }
    }
    set clocks [lsort -unique $clocks]
    if {$problem eq "" && $length > 0 && [first_stage [$block findInst $end] $clock]} {
      set problem "ends on the synchronizer stage $end"
    }
    set ok [expr {$problem eq "" && $length > 0 && $clocks eq [list $clock]}]
    result $ok "chain $chain on $clock" "$length flops, clocks $clocks $problem"
    incr traced $length
    incr chain
  }
}
result [expr {$traced == $flops}] "chains hold every scan flop" "$traced of $flops, spares apart"
set chained_spares [lsort -unique $chained_spares]
result [expr {[llength $chained_spares] == 0}] "spare in chain" \
  [expr {[llength $chained_spares] ? [lrange $chained_spares 0 2] : "none of $spare_flops"}]

set report [open $::env(REPORT) w]
puts $report "$level floorplan and scan targets"
foreach line $results {
  puts $report $line
  puts $line
}
close $report
if {$failures > 0} {
  puts "$failures targets missed"
  exit 1
}
