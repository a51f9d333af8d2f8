# Floorplan: outline, macros, rows, tracks and pins

source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_wire_values

# Supplies
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both take VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set site_name CoreSite
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Side of the instance that its signal pins face, by their mean position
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

# First quarter-turned orientation whose pins face the given side
proc orientation_facing {inst side} {
  foreach orient {R90 R270 MXR90 MYR90} {
    $inst setOrient $orient
    if {[pin_side $inst] eq $side} {
      return $orient
    }
  }
  error "no quarter turn of [$inst getName] faces $side"
}

# Ports of a bus in bit order, or a single port
proc bus_ports {name} {
  set bits {}
  foreach bterm [[block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0} {
      regexp {\[([0-9]+)\]$} $port -> bit
      lappend bits [list $bit $port]
    }
  }
  return [lmap pair [lsort -integer -index 0 $bits] {lindex $pair 1}]
}

# Places ports in a row along the north or south die edge, first port at start_x.
proc place_port_row {ports layer edge start_x step} {
  set die [[block] getDieArea]
  set y [expr {$edge eq "south" ? [microns [$die yMin]] : [microns [$die yMax]]}]
  set x $start_x
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}

set figures {}

if {$level eq "tcs_partition"} {

  # Netlist area
  # Cell area counts every flop as its scan twin, which the next stage puts in.
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr flops
    }
    set cell_area [expr {$cell_area + $area}]
  }

  initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
  set core [[block] getCoreArea]
  lappend figures cell_area_um2 [format %.0f $cell_area] macro_area_um2 [format %.0f $macro_area] \
    flops $flops core_um [format "%.2f x %.2f" [microns [$core dx]] [microns [$core dy]]]

} else {

  # Partition row in the fixed die
  set partition [[ord::get_db] findMaster $partition_master]
  set partition_width [microns [$partition getWidth]]
  set partition_height [microns [$partition getHeight]]
  set row_width [expr {4 * $partition_width + 3 * $partition_channel}]
  initialize_floorplan -site $site_name -die_area $die_area -core_area $core_area
  set die [[block] getDieArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  if {$row_width + 2 * $side_margin > $die_width} {
    error [format "the partition row (%.2f um) with side margins of %.2f um is wider than the die (%.2f um)" \
      $row_width $side_margin $die_width]
  }
  set strip_bottom [expr {$south_margin + $partition_height}]
  set strip_top [lindex $core_area 3]
  if {$strip_bottom + $strip_height > $strip_top} {
    error [format "the south margin, partition and strip (%.2f um) reach above the core (%.2f um)" \
      [expr {$strip_bottom + $strip_height}] $strip_top]
  }
  lappend figures die_um [format "%.2f x %.2f" $die_width $die_height] \
    strip_height_um [format %.2f [expr {$strip_top - $strip_bottom}]]
}

# Tracks from the kit
set tracks [open $kit_dir/libs.tech/librelane/sg13g2_stdcell/tracks.info]
foreach {layer axis offset pitch} [read $tracks] {
  set track($layer,$axis) [list $offset $pitch]
}
close $tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lassign $track($layer,X) x_offset x_pitch
  lassign $track($layer,Y) y_offset y_pitch
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

set core [[block] getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set die [[block] getDieArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]

if {$level eq "tcs_partition"} {

  # SRAM columns
  # From the west edge: A facing east, the channel, B facing west, and C
  # back to back with B, facing the logic in the east.
  set sram [[ord::get_db] findMaster $sram_master]
  set column_width [microns [$sram getHeight]]
  set column_height [microns [$sram getWidth]]
  set column_y [expr {$core_y0 + [snap_down [expr {$core_y1 - $column_height - $core_y0}] $row_height]}]
  set column_x(A) $core_x0
  set column_x(B) [expr {$core_x0 + [snap_up [expr {$column_width + $macro_channel}] $site_width]}]
  set column_x(C) [expr {$column_x(B) + [snap_up [expr {$column_width + $macro_back_gap}] $site_width]}]
  set column_facing(A) east
  set column_facing(B) west
  set column_facing(C) east

  # The buffer's macros in address-bit order go to A, B and C.
  set srams [lsort -dictionary [lmap inst [macros] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    $inst getName
  }]]
  if {[llength $srams] != 3} {
    error "expected three $sram_master macros, found [llength $srams]"
  }
  foreach column {A B C} name $srams {
    set inst [[block] findInst $name]
    set orient [orientation_facing $inst $column_facing($column)]
    place_macro -macro_name $name -location [list $column_x($column) $column_y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend figures "column $column" [format "%s %s at %.2f %.2f" $name $orient $column_x($column) $column_y]
  }
  set macro_east [expr {$column_x(C) + $column_width + $macro_halo}]

  cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

  foreach {x0 y0 x1 y1 density} $place_blockages {
    set blockage [odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    $blockage setMaxDensity $density
    lappend figures "placement blockage" [format "%.2f %.2f %.2f %.2f at %d%%" $x0 $y0 $x1 $y1 $density]
  }

  # Pins
  # Links along the south edge in bit order from the west.
  set links [bus_ports link_data]
  set start [expr {$die_x0 + $pin_corner_space}]
  set step [expr {($die_x1 - $die_x0 - 2 * $pin_corner_space) / [llength $links]}]
  place_port_row $links $pin_layer_south south [expr {$start + $step / 2}] $step

  # Data buses on the east half of the north edge, from the east corner in,
  # at a fixed pitch on the layer's tracks, all east of the middle.
  set buses {}
  foreach name {hist_bins hist_bunch hist_vote_fail cutoff_valid cutoff_index cutoff_bin
                cutoff_allowance packed_count packed_error packed_cells} {
    set buses [concat $buses [bus_ports $name]]
  }
  set middle [expr {($die_x0 + $die_x1) / 2}]
  set track_pitch [lindex $track($pin_layer_north,X) 1]
  set step [snap_down $pin_data_pitch $track_pitch]
  if {abs($step - $pin_data_pitch) > 1e-6} {
    error "the data pin pitch $pin_data_pitch um is not a multiple of the $pin_layer_north tracks"
  }
  set data_start [expr {$die_x1 - $pin_corner_space}]
  set data_end [expr {$data_start - $step * ([llength $buses] - 1)}]
  if {$data_end < $middle} {
    error [format "the %d bus pins at %.2f um reach to x = %.2f um, west of the middle at %.2f um" \
      [llength $buses] $step $data_end $middle]
  }
  place_port_row $buses $pin_layer_north north $data_start [expr {-$step}]
  lappend figures "data pins" [format "%d at %.2f um, x %.2f to %.2f" [llength $buses] $step $data_start $data_end]

  # Clocks, resets, crossing, ring and scan west of the middle.
  set placed [concat $links $buses]
  set controls {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] eq "SIGNAL"} {
      lappend controls [$bterm getName]
    }
  }
  set order {core_clk core_rst_n crossing_start crossing_index* config_load load_active datapath_enable
             ring_clk ring_rst_n ring_shift ring_in ring_out scan_en scan_mode scan_in* scan_out*}
  set ordered {}
  foreach pattern $order {
    foreach port [lsort -dictionary $controls] {
      if {[string match $pattern $port] && $port ni $ordered} {
        lappend ordered $port
      }
    }
  }
  foreach port $controls {
    if {$port ni $ordered} {
      lappend ordered $port
    }
  }
  set west_end [expr {$pin_control_start - $pin_control_space * ([llength $ordered] - 1)}]
  if {$pin_control_start >= $data_end || $pin_control_start > $middle} {
    error "the control pins start at $pin_control_start um, east of the middle or among the bus pins"
  }
  if {$west_end < $macro_east} {
    error "control pins reach over the SRAM columns"
  }
  place_port_row $ordered $pin_layer_north north $pin_control_start [expr {-$pin_control_space}]
  lappend figures "control pins" [format "%d at %.2f um, x %.2f to %.2f" [llength $ordered] \
    $pin_control_space $pin_control_start $west_end]
}

if {$level eq "tcs_top"} {

  # Partitions in a row, 1 and 3 mirrored so that each pair's buses face
  # each other across their channel
  set first_x [snap_down [expr {($die_width - $row_width) / 2}] $site_width]
  set index 0
  foreach {name orient} $partition_order {
    set x [expr {$first_x + $index * ($partition_width + $partition_channel)}]
    place_macro -macro_name $name -location [list $x $south_margin] -orientation $orient
    [[block] findInst $name] setPlacementStatus FIRM
    set partition_x($index) $x
    lappend figures $name [format "%s at %.2f %.2f" $orient $x $south_margin]
    incr index
  }
  # Rows stay in the south margin and the strip only. The channels and side
  # margins hold no cells, so their rails would need straps of their own.
  cut_rows -halo_width_x $partition_channel -halo_width_y $partition_halo

  # Pin escapes
  # Cells stay thin above each partition's bus pins, so that the wires from
  # the pin row reach the strip without detours.
  foreach {name orient} $partition_order {
    set box [[[block] findInst $name] getBBox]
    set half [expr {([$box xMax] - [$box xMin]) / 2}]
    if {$orient eq "R0"} {
      set x0 [expr {[$box xMin] + $half}]
      set x1 [$box xMax]
    } else {
      set x0 [$box xMin]
      set x1 [expr {[$box xMin] + $half}]
    }
    set y0 [$box yMax]
    set blockage [odb::dbBlockage_create [block] $x0 $y0 $x1 [expr {$y0 + [dbu $pin_escape_height]}]]
    $blockage setMaxDensity $pin_escape_density
  }

  # Top signals stay off the partitions on every routing layer, up to the
  # edge pins.
  foreach inst [macros] {
    set box [$inst getBBox]
    set inset [dbu 1.0]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      odb::dbObstruction_create [block] [[[block] getTech] findLayer $layer] \
        [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]
    }
  }

  # Lane pin band
  # The lane pins spread over a band above the middle channel, as wide as the
  # cutoff and frame units' registers need at lane_band_density over the strip's
  # height. The units are placed freely in the strip. Regions that held each
  # unit's registers overflowed 23,000 gcell edges at global route.
  set channel_middle [expr {$partition_x(2) - $partition_channel / 2}]
  set area 0.0
  set cells 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[string first "u_cutoff." $name] == 0 || [string first "u_frame." $name] == 0} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      incr cells
    }
  }
  if {$cells == 0} {
    error "no cells of u_cutoff and u_frame for the lane pin band"
  }
  set width [snap_up [expr {$area / ($lane_band_density * ($strip_top - $strip_bottom))}] $site_width]
  set band_x0 [snap_down [expr {$channel_middle - $width / 2}] $site_width]
  set band_x1 [expr {$band_x0 + $width}]
  lappend figures "lane pin band" [format "%d cells, x %.2f to %.2f" $cells $band_x0 $band_x1]

  # Link pins directly below the partition pins they feed
  set south_y 0.0
  foreach {name orient} $partition_order {
    set index [string range $name end end]
    set inst [[block] findInst $name]
    for {set bit 0} {$bit < 128} {incr bit} {
      set pin_box [[$inst findITerm "link_data\[$bit\]"] getBBox]
      set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
      place_pin -pin_name "link_data\[[expr {128 * $index + $bit}]\]" -layer $pin_layer_south \
        -location [list $x $south_y] -force_to_die_boundary
    }
  }

  # Lane pins over the band, so that the lane registers reach them upwards
  # and not along the north edge
  set lanes [concat [bus_ports lane_strobe] [bus_ports lane_data]]
  set track_pitch [lindex $track($pin_layer_north,X) 1]
  set step [snap_down [expr {($band_x1 - $band_x0) / [llength $lanes]}] $track_pitch]
  set start [expr {($band_x0 + $band_x1) / 2 - $step * ([llength $lanes] - 1) / 2}]
  place_port_row $lanes $pin_layer_north north $start $step

  # Clocks, resets, strobe and ring on the west edge, scan on the east, both
  # from the strip's top down
  set west_ports {}
  foreach name {core_clk core_rst_n crossing_strobe counter_reset ring_clk ring_rst_n
                ring_in ring_shift ring_update ring_out} {
    set west_ports [concat $west_ports [bus_ports $name]]
  }
  set east_ports [concat [bus_ports scan_en] [bus_ports scan_mode] [bus_ports scan_in] [bus_ports scan_out]]
  foreach {edge ports x} [list west $west_ports 0.0 east $east_ports $die_width] {
    set y [expr {$die_height - $pin_corner_space}]
    foreach port $ports {
      place_pin -pin_name $port -layer $pin_layer_side -location [list $x $y] -force_to_die_boundary
      set y [expr {$y - $side_pin_pitch}]
    }
    if {$y < $strip_bottom} {
      error "$edge pins run below the strip"
    }
  }

  set placed [concat [bus_ports link_data] $lanes $west_ports $east_ports]
  foreach bterm [[block] getBTerms] {
    if {[$bterm getName] ni $placed && [$bterm getSigType] eq "SIGNAL"} {
      error "port [$bterm getName] has no place in the floorplan"
    }
  }
}

# The partition's figure counts its flops as scan flops, as the 52% target
# does.
if {$level eq "tcs_partition"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
} else {
  set utilization [utilization]
}
lappend figures utilization_pct [format %.1f $utilization]
finish_stage floorplan floorplan $figures none
