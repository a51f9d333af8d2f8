# Global route with antenna repair, then detailed route

source [file join [file dirname [info script]] common.tcl]

# Both modes at both corners
read_mode_libraries
read_db $layout_dir/cts/cts.odb
set ::clock_tree_built 1
read_modes
set_wire_values
set_repair_dont_use

# Antenna diodes at the partition's edge
# The partition's abstract carries no antenna values, so a wire of the top
# that reaches a gate inside it, or a gate of the top that a partition output
# drives, is not seen by either level's antenna check. The partition puts a
# diode beside each gate on an input. The top puts one on each net from a
# partition output, beside the gate nearest the pin, where the long wire from
# the pin joins the net's lower metal. A diode beside every such gate (2,580
# of them) crowded the strip's bottom rows above the bus pins, and Metal2
# overflowed there.
proc add_diode {iterm index} {
  set inst [$iterm getInst]
  set diode [odb::dbInst_create [block] [[ord::get_db] findMaster $::antenna_cell] edge_diode_$index]
  lassign [$inst getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}

set edge_gates {}
if {$level eq "tcs_partition"} {
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend edge_gates $iterm
      }
    }
  }
} else {
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
        continue
      }
      set pin_box [$pin getBBox]
      set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      set nearest ""
      foreach iterm [[$pin getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] isBlock]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $iterm
          set nearest_distance $distance
        }
      }
      if {$nearest ne ""} {
        lappend edge_gates $nearest
      }
    }
  }
}
set index 0
foreach iterm $edge_gates {
  add_diode $iterm $index
  incr index
}
puts "edge diodes: $index"
global_connect
detailed_placement

# Global route
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set route_dir [stage_dir route]
global_route -congestion_report_file $route_dir/congestion.rpt -allow_congestion -verbose

# Repair on global routes
# The repaired design is routed again from scratch, because an incremental
# route keeps the first route's congestion markers and its report then
# counts edges that are no longer over.
# Capacitance and slew get a fifth in hand, because the extracted detailed
# route is longer than the global route's estimate. Without it one buffer at
# the top read 316 fF against its limit of 300 after extraction.
estimate_parasitics -global_routing
repair_slew_and_load -cap_margin 20 -slew_margin 20
set clock_swaps [repair_clock_slew 20]
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
set before [scene_slacks _before]
set hold_buffers [repair_hold]
# Setup repair can leave a slow edge behind (an o21ai_1 at the top drove a
# new buffer at 1.14 ns), so slew and load are repaired once more.
repair_slew_and_load -cap_margin 20 -slew_margin 20
detailed_placement
file delete $route_dir/congestion.rpt
global_route -congestion_report_file $route_dir/congestion.rpt -allow_congestion -verbose

# Antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement

# Overflow, counted from the last congestion report
proc overflow_count {file} {
  if {![file exists $file]} {
    return 0
  }
  set report [open $file]
  set count [regexp -all {violation type} [read $report]]
  close $report
  return $count
}

estimate_parasitics -global_routing
set figures [report_timing $route_dir/global.timing]
set overflow [overflow_count $route_dir/congestion.rpt]
set antennas [check_antennas -report_file $route_dir/global_antenna.rpt]
lappend figures clock_swaps $clock_swaps hold_buffers $hold_buffers overflow_gcells $overflow antenna_nets $antennas \
  utilization_pct [format %.1f [utilization]] {*}$before {*}[scene_slacks]
finish_stage route global $figures all

# Detailed routing starts only from a clean global route with timing close
# to met, because repairs on a detailed route cost a router run each.
set setup_wns [lindex $figures [expr {[lsearch $figures setup_wns_ns] + 1}]]
set hold_wns [lindex $figures [expr {[lsearch $figures hold_wns_ns] + 1}]]
if {$overflow > 0 || $setup_wns < $route_start_slack || $hold_wns < 0.0} {
  puts "FAIL global route: $overflow overflowing gcells, setup $setup_wns ns, hold $hold_wns ns"
  exit 1
}

# Detailed route
detailed_route -output_drc $route_dir/drc.rpt -droute_end_iter 64 -verbose 1
set report [open $route_dir/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $route_dir/antenna.rpt]
set figures [list router_violations $violations antenna_nets $antennas utilization_pct [format %.1f [utilization]]]
finish_stage route route $figures all

# Timing on extracted wires, after the checkpoint because extraction drops
# the router's patches
extract_parasitics -ext_model_file $rc_rules
write_spef $route_dir/route.spef
read_spef $route_dir/route.spef
set figures [concat [report_timing $route_dir/route.timing] [scene_slacks]]
set report [open $route_dir/route.rpt a]
foreach {figure value} $figures {
  puts $report [format "%-28s %s" $figure $value]
}
close $report
