# Metal-only change on a routed base: spares wired in by a change file, only
# the changed nets routed again

# The stage's folder takes the place of the layout folder, so that its final
# checkpoint is written to ECO_DIR/final.
set ::env(LAYOUT_DIR) $::env(ECO_DIR)
source [file join [file dirname [info script]] common.tcl]

set base_dir $::env(ECO_BASE)/final
set change_file $::env(ECO_CHANGE)
set eco_dir $::env(ECO_DIR)
set final_dir [stage_dir final]

# Report
# Lines gather as the stage goes, and a failure writes them out with its
# reason, so a stopped run still shows how far it came.
set report_lines [list "$level metal_eco" [format "%-28s %s" base $base_dir/final.odb] \
  [format "%-28s %s" change $change_file]]
proc report_line {args} {
  if {[llength $args] == 2} {
    lappend ::report_lines [format "%-28s %s" {*}$args]
  } else {
    lappend ::report_lines [lindex $args 0]
  }
}
proc write_report {} {
  set file [open $::eco_dir/metal_eco.rpt w]
  puts $file [join $::report_lines \n]
  close $file
}
proc stop {message} {
  report_line "FAIL $message"
  write_report
  puts "FAIL metal_eco: $message"
  exit 1
}

# Both corners, as in the final stage
read_final_libraries
read_db $base_dir/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values
read_spef $base_dir/final.spef

# Change file
# One operation a line, names as in the DEF, with # starting a comment:
#   disconnect INST PIN
#   connect INST PIN NET     (NET is created if the design has none)
set operations {}
set file [open $change_file]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  set command [lindex $words 0]
  if {!(($command eq "disconnect" && [llength $words] == 3) || ($command eq "connect" && [llength $words] == 4))} {
    close $file
    stop "$change_file:$line_number: not an operation: [string trim $line]"
  }
  lappend operations [list $line_number {*}$words]
}
close $file
if {[llength $operations] == 0} {
  stop "$change_file holds no operation"
}
report_line operations [llength $operations]

# Instances that may be touched
# A spare, or a cell that already drives logic. Fill, taps, antenna diodes
# and any cell whose outputs lead nowhere are refused, so that a change
# never takes a cell that is neither.
proc in_logic {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc touched_iterm {line_number inst_name pin_name} {
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL"} {
    stop "line $line_number: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
    stop "line $line_number: $inst_name has no signal pin $pin_name"
  }
  return $iterm
}

# Nets before the change, with their slack on the base's extraction
set touched_names {}
foreach operation $operations {
  lassign $operation line_number command inst_name pin_name net_name
  set iterm [touched_iterm $line_number $inst_name $pin_name]
  if {![string match spare_* $inst_name] && ![in_logic [$iterm getInst]]} {
    stop "line $line_number: $inst_name is neither a spare nor in the netlist's logic"
  }
  if {$command eq "disconnect"} {
    if {[$iterm getNet] eq "NULL"} {
      stop "line $line_number: $inst_name/$pin_name is on no net in the base"
    }
    set net_name [[$iterm getNet] getName]
  }
  if {$net_name ni $touched_names} {
    lappend touched_names $net_name
  }
}

# Worst slack of the paths through a net, setup and hold at slow and fast,
# or a dash where no timed path passes it (tie nets)
proc net_slacks {name} {
  set net [get_nets -quiet $name]
  set slacks {}
  foreach corner {slow fast} {
    foreach delay {max min} {
      set path {}
      if {[llength $net] > 0} {
        set path [find_timing_paths -through $net -path_delay $delay -corner $corner]
      }
      if {[llength $path] > 0} {
        lappend slacks [format %.3f [get_property $path slack]]
      } else {
        lappend slacks -
      }
    }
  }
  return $slacks
}
proc wire_microns {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return "-"
  }
  return [format %.1f [microns [[$net getWire] getLength]]]
}
foreach name $touched_names {
  set slack_before($name) [expr {[[block] findNet $name] eq "NULL" ? {- - - -} : [net_slacks $name]}]
  set wire_before($name) [wire_microns $name]
}

# Cells and wires as in the base
proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
proc wire_shapes {} {
  set shapes {}
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set codes {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      lappend codes [$wire getOpcode $index] [$wire getData $index]
    }
    dict set shapes [$net getName] $codes
  }
  return $shapes
}
set places_before [cell_places]
set shapes_before [wire_shapes]

# Every cell fixed where it is (FIRM is the database's word for FIXED)
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus FIRM
  }
}

# Edits
# dont_touch is cleared on each instance and net that an operation touches,
# and on nothing else.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set released {}
set shrunk_names {}
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released [$object getName]
  }
}
foreach operation $operations {
  lassign $operation line_number command inst_name pin_name net_name
  set iterm [touched_iterm $line_number $inst_name $pin_name]
  release [$iterm getInst]
  if {$command eq "disconnect"} {
    if {[$iterm getNet] eq "NULL"} {
      stop "line $line_number: $inst_name/$pin_name is on no net"
    }
    release [$iterm getNet]
    lappend shrunk_names [[$iterm getNet] getName]
    $iterm disconnect
    continue
  }
  if {[$iterm getNet] ne "NULL"} {
    stop "line $line_number: $inst_name/$pin_name is on [[$iterm getNet] getName], disconnect it first"
  }
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $net_name]
  }
  release $net
  $iterm connect $net
}
report_line dont_touch_cleared [llength $released]

# Spares that the change takes
set spares_used [lsort -unique [lmap operation $operations {
  set name [lindex $operation 2]
  if {![string match spare_* $name]} continue
  set name
}]]
report_line spares_used [llength $spares_used]
foreach name $spares_used {
  report_line "  spare: $name [[[[block] findInst $name] getMaster] getName]"
}

# Touched nets must end with one driver, and their cells with no open input.
# A net left with no pin at all is removed.
set touched_nets {}
set removed_nets {}
foreach name $touched_names {
  set net [[block] findNet $name]
  set drivers [llength [lmap bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set bterm
  }]]
  set loads [llength [$net getBTerms]]
  incr loads -$drivers
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    odb::dbNet_destroy $net
    continue
  }
  if {$drivers != 1} {
    stop "net $name has $drivers drivers after the change"
  }
  if {$loads == 0} {
    report_line "note: net $name drives nothing after the change"
  }
  lappend touched_nets $net
}
foreach operation $operations {
  set inst [[block] findInst [lindex $operation 2]]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] eq "NULL"} {
      stop "[$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# Routing of the touched nets alone
# A net that lost a pin loses its wires, so that no stub is left at the old
# pin. The touched nets keep to ECO_LAYERS, pin access aside, so that the
# change needs as few masks as it can; without the bound the router takes
# long runs up to Metal5. The router routes a net anew where its wires leave
# the bound, so a change should tap nets that lie within it.
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getName] in $shrunk_names} {
    odb::dbWire_destroy $wire
  }
}
if {$::env(ECO_LAYERS) ne ""} {
  set_net_routing -layers $::env(ECO_LAYERS) [get_nets [lmap net $touched_nets {$net getName}]]
}
report_line layers $::env(ECO_LAYERS)
global_route -end_incremental
detailed_route -output_drc $eco_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

# Cells as in the base, fill included
# Any difference stops the stage, since a metal-only change adds, removes,
# resizes and moves nothing. An antenna diode from the router would show
# here as an added cell.
set places_after [cell_places]
set added {}
set removed {}
set resized {}
set moved {}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    lappend added $name
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    lappend removed $name
    continue
  }
  set now [dict get $places_after $name]
  if {[lindex $now 0] ne [lindex $place 0]} {
    lappend resized $name
  }
  if {[lrange $now 1 end] ne [lrange $place 1 end]} {
    lappend moved $name
  }
}

# Nets whose wires differ from the base's: the touched ones, and any that
# the router moved aside to make room
set shapes_after [wire_shapes]
set rerouted {}
foreach name [lsort -unique [concat [dict keys $shapes_before] [dict keys $shapes_after]]] {
  if {![dict exists $shapes_before $name] || ![dict exists $shapes_after $name] ||
      [dict get $shapes_before $name] ne [dict get $shapes_after $name]} {
    lappend rerouted $name
  }
}
set touched_names_after [lmap net $touched_nets {$net getName}]
set others [lmap name $rerouted {
  if {$name in $touched_names_after || $name in $removed_nets} continue
  set name
}]

report_line cells_compared [dict size $places_before]
report_line cells_added [llength $added]
report_line cells_removed [llength $removed]
report_line cells_resized [llength $resized]
report_line cells_moved [llength $moved]
report_line nets_touched [llength $touched_nets]
report_line nets_removed [llength $removed_nets]
report_line nets_rerouted [llength $rerouted]
report_line nets_moved_aside [llength $others]
foreach name [lrange $others 0 19] {
  report_line "  moved aside: $name"
}
foreach kind {added removed resized moved} {
  foreach name [lrange [set $kind] 0 19] {
    report_line "  $kind: $name"
  }
}
set cell_changes [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
if {$cell_changes > 0} {
  stop "$cell_changes cells added, removed, resized or moved"
}

# Final checks and database
detailed_route -check_only -output_drc $final_dir/drc.rpt
set drc_report [open $final_dir/drc.rpt]
set violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
set antennas [check_antennas -report_file $final_dir/antenna.rpt]
report_line router_violations $violations
report_line antenna_nets $antennas
if {$violations > 0 || $antennas > 0} {
  write_def $final_dir/final.def
  stop "$violations router violations, $antennas antenna nets"
}
set figures [list router_violations $violations antenna_nets $antennas cells_changed $cell_changes \
  nets_rerouted [llength $rerouted] utilization_pct [format %.1f [utilization]]]
write_report
finish_stage final final $figures all

# Extracted timing
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef
set figures [report_timing $final_dir/final.timing]
foreach corner {slow fast} {
  lappend figures setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]] \
    hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
}
set final_report [open $final_dir/final.rpt a]
foreach {figure value} $figures {
  puts $final_report [format "%-28s %s" $figure $value]
}
close $final_report
foreach {figure value} $figures {
  report_line $figure $value
}

# Slack through each touched net, before on the base and after
report_line ""
report_line "Slack through the touched nets (ns) and their wire (um), flow extraction"
report_line [format "%-28s %-15s %-15s %-15s %-15s %s" net "setup slow" "hold slow" "setup fast" "hold fast" wire]
report_line [format "%-28s %-15s %-15s %-15s %-15s %s" "" "before after" "before after" "before after" "before after" "before after"]
foreach name [concat $touched_names_after $removed_nets] {
  set before [expr {[info exists slack_before($name)] ? $slack_before($name) : {- - - -}}]
  set after [expr {$name in $removed_nets ? {- - - -} : [net_slacks $name]}]
  set row [format %-28s $name]
  foreach old $before new $after {
    append row [format " %-7s %-7s" $old $new]
  }
  append row [format " %-7s %s" [expr {[info exists wire_before($name)] ? $wire_before($name) : "-"}] [wire_microns $name]]
  report_line $row
}

# GDS
write_final_gds $final_dir/final.def $final_dir/final.gds
report_line gds $final_dir/final.gds
write_report
