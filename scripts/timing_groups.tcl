# Worst slack by path group, of the partition alone or of the flat top

package require json

set check timing-groups
set level $::env(LEVEL)
set corner $::env(CORNER)
set run "$level $corner"
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
source [file join [file dirname [info script]] flat_design.tcl]

# Sign-off's 5% derates, whatever the SDC sets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Setup at the slow corner, hold at the fast one
array set sides {slow max fast min}
if {![info exists sides($corner)]} {
  fail "no side for corner $corner"
}
set side $sides($corner)

# Register pins by instance name
set register_pin_list(-clock_pins) [all_registers -clock_pins]
set register_pin_list(-data_pins) [all_registers -data_pins]

proc register_pins {kind pattern {exclude ""}} {
  set found {}
  foreach pin $::register_pin_list($kind) {
    set name [get_full_name $pin]
    if {[string match $pattern $name] && ($exclude eq "" || ![string match $exclude $name])} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    fail "no register $kind match $pattern"
  }
  return $found
}

proc objects {command patterns} {
  set found [$command -quiet $patterns]
  if {[llength $found] == 0} {
    fail "$command $patterns matches nothing"
  }
  return $found
}

# Groups
# Each group is a name, a share rule and one or more sets of path options;
# the worst path over the sets stands for the group. The share rule says how
# much of the delay the partition takes:
#   all   the whole delay is the partition's (a port of the partition alone)
#   edge  only the stretch between partition pins, since the net across the
#         edge is counted with the top
#   none  no share is reported
# The reset groups have no hold check, because the constraints cut hold on
# every path from the reset ports.
set groups {}
set setup_only {}
if {$level eq "tcs_partition"} {
  set macros [get_cells -filter "ref_name == $sram_master"]
  if {[llength $macros] != 3} {
    fail "[llength $macros] SRAM macros, not 3"
  }
  set read_registers [register_pins -data_pins u_buffer.read_data*]
  foreach macro $macros {
    if {![regexp {g_bank\[([0-9])\]} [get_full_name $macro] -> bank]} {
      fail "no bank in [get_full_name $macro]"
    }
    lappend groups sram_read_$bank none [list [list -from $macro -to $read_registers]]
    lappend groups sram_write_$bank none [list [list -to $macro]]
  }
  lappend groups read_to_selector none [list [list -from [register_pins -clock_pins u_buffer.*] -to [register_pins -data_pins u_selector.chosen*]]]
  lappend groups selector_to_packed none [list [list -from [register_pins -clock_pins u_selector.chosen*] -to [register_pins -data_pins u_selector.packed*]]]
  lappend groups link_inputs all [list [list -from [objects get_ports link_data*]]]
  lappend groups top_inputs all [list [list -from [objects get_ports {crossing_start crossing_index* config_load datapath_enable cutoff_*}]]]
  lappend groups pair_outputs all [list [list -to [objects get_ports {hist_* packed_*}]]]
  lappend groups resets all [list [list -from [objects get_ports {core_rst_n ring_rst_n load_active}]]]
  lappend setup_only resets
  lappend groups ring_clk none [list [list -from [get_clocks ring_clk]] [list -from $register_pin_list(-clock_pins) -to [get_clocks ring_clk]]]

  # The named groups become path groups, so that the clock's own group and
  # the recovery checks keep only the register paths that no group takes.
  foreach {name share alternatives} $groups {
    foreach options $alternatives {
      group_path -name $name {*}$options
    }
  }
  lappend groups other_registers none [list [list -path_group {core_clk asynchronous} -from $register_pin_list(-clock_pins)]]
} elseif {$level eq "tcs_top"} {
  set top_clock_pins [register_pins -clock_pins * u_partition_*]
  set top_data_pins [register_pins -data_pins * u_partition_*]
  lappend groups edges_to_pairs edge [list [list -through [objects get_pins {u_partition_*/packed_* u_partition_*/hist_*}] -to [register_pins -data_pins u_pair_*]]]
  lappend groups top_to_partitions edge [list [list -through [objects get_pins {u_partition_*/crossing_start u_partition_*/crossing_index* u_partition_*/config_load u_partition_*/datapath_enable u_partition_*/cutoff_*}]]]
  set starts [objects get_pins u_partition_*/crossing_start]
  lappend groups crossing_start edge [list [list -through $starts]]
  lappend groups crossing_start_slot_gate edge [list [list -through $starts -to [objects get_pins u_partition_*/u_router.u_slot_gate.u_gate/GATE]]]
  lappend groups crossing_start_buffer edge [list [list -through $starts -to [register_pins -data_pins u_partition_*/u_buffer.*]]]
  foreach partition {0 1 2 3} {
    lappend groups resets_$partition edge [list [list -from [objects get_ports {core_rst_n ring_rst_n}] -through [objects get_pins "u_partition_$partition/core_rst_n u_partition_$partition/ring_rst_n"]]]
    lappend setup_only resets_$partition
  }
  foreach {name pattern} {crossing u_crossing.* pair u_pair_* cutoff u_cutoff.* frame u_frame.*} {
    set ends {}
    foreach pin $top_data_pins {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend ends $pin
      }
    }
    lappend groups top_$name none [list [list -from $top_clock_pins -to $ends]]
  }
  lappend groups top_lanes none [list [list -from $top_clock_pins -to [objects get_ports lane_*]]]
  lappend groups top_registers none [list [list -from $top_clock_pins -to $top_data_pins]]
} else {
  fail "unknown level $level"
}
lappend groups worst none [list {}]

# Path figures
# A JSON report gives the launching clock pin and every pin of the path. Its
# figures have four digits, so arrivals past 10 ns are good to 10 ps. The
# delay is taken between its own points, because its data arrival leaves out
# the clock latency where a max delay ignores it.
proc seconds_ns {value} {
  if {![string is double -strict $value]} {
    fail "unparsed time $value"
  }
  return [expr {$value * 1e9}]
}

proc in_partition {pin} {
  return [string match u_partition_*/* $pin]
}

# Worst path of one set of options as a dict, or an empty dict
# A warning fails the run, since a query that matches nothing only warns.
# Warning 1010 is the exception: at 7.299 ns the core clock has no common
# period with the 50 ns ring clock, and the crossings are bounded by max
# delays that do not need one.
proc worst_path {name options} {
  set text [captured [list report_checks {*}$options -path_delay $::side -sort_by_slack -format json]]
  foreach warning [regexp -all -line -inline {^Warning.*$} $text] {
    if {![string match "Warning 1010:*" $warning]} {
      fail "group $name: $warning"
    }
  }
  set start [string first "\{\"checks\"" $text]
  if {$start < 0} {
    fail "group $name: no JSON report"
  }
  set checks [dict get [json::json2dict [string range $text $start end]] checks]
  if {[llength $checks] == 0} {
    return {}
  }
  set check [lindex $checks 0]
  set points [dict get $check source_path]
  if {[dict exists $check source_clock_path] && [llength [dict get $check source_clock_path]] > 0} {
    set launch [lindex [dict get $check source_clock_path] end]
    set previous [list [dict get $launch pin] [seconds_ns [dict get $launch arrival]]]
  } else {
    set first [lindex $points 0]
    set previous [list [dict get $first pin] [seconds_ns [dict get $first arrival]]]
    set points [lrange $points 1 end]
  }
  set origin [lindex $previous 1]
  set share 0.0
  foreach point $points {
    set pin [dict get $point pin]
    set arrival [seconds_ns [dict get $point arrival]]
    if {[in_partition $pin] && [in_partition [lindex $previous 0]]} {
      set share [expr {$share + $arrival - [lindex $previous 1]}]
    }
    set previous [list $pin $arrival]
  }

  # Cells after the startpoint, buffers and delay cells counted apart
  set gates 0
  set buffers 0
  foreach point [lrange [dict get $check source_path] 1 end] {
    if {[dict get $point instance] eq "" || ![dict exists $point capacitance]} {
      continue
    }
    if {[string match sg13g2_buf_* [dict get $point cell]] || [string match sg13g2_dly* [dict get $point cell]]} {
      incr buffers
    } else {
      incr gates
    }
  }

  set start_cell [dict get [lindex [dict get $check source_path] 0] instance]
  return [dict create \
    slack [seconds_ns [dict get $check slack]] \
    delay [expr {[lindex $previous 1] - $origin}] \
    share $share gates $gates buffers $buffers \
    group [dict get $check path_group] \
    startpoint [dict get $check startpoint] endpoint [dict get $check endpoint] \
    from [expr {$start_cell eq "" ? "port" : "cell"}] \
    from_name [expr {$start_cell eq "" ? [dict get $check startpoint] : $start_cell}]]
}

proc ns {value} {
  return [format %+.3f $value]
}

# Timing
set columns {level corner side group slack_ns delay_ns partition_share_ns gates buffers path_group from from_name startpoint endpoint}
set table [open $report_dir/groups.tsv w]
puts $table [join $columns \t]
set text [open $report_dir/groups.rpt w]
set paths $report_dir/paths.rpt
close [open $paths w]

# A first full update, so that its warnings are printed once and later
# warnings belong to one group's query
puts "$check: $run, worst $side slack [format %.3f [worst_slack -$side]] ns"
set timed 0
foreach {name share alternatives} $groups {
  set worst {}
  set worst_options {}
  foreach options $alternatives {
    set path [worst_path $name $options]
    if {[dict size $path] > 0 && ([dict size $worst] == 0 || [dict get $path slack] < [dict get $worst slack])} {
      set worst $path
      set worst_options $options
    }
  }
  if {[dict size $worst] == 0} {
    if {$side eq "min" && $name in $setup_only} {
      set line [format "%-14s %-5s %-3s %-26s no hold check" $level $corner $side $name]
      puts $text $line
      puts "$check: $line"
      continue
    }
    fail "group $name has no timed path"
  }

  switch $share {
    all { set partition_share [ns [dict get $worst delay]] }
    edge { set partition_share [ns [dict get $worst share]] }
    default { set partition_share - }
  }
  set figures [list [ns [dict get $worst slack]] [ns [dict get $worst delay]] $partition_share [dict get $worst gates] [dict get $worst buffers]]
  puts $table [join [list $level $corner $side $name {*}$figures [dict get $worst group] [dict get $worst from] \
    [dict get $worst from_name] [dict get $worst startpoint] [dict get $worst endpoint]] \t]
  set line [format "%-14s %-5s %-3s %-26s slack %s  delay %s  partition %-6s  %2d gates %2d buffers  %s to %s" \
    $level $corner $side $name {*}$figures [dict get $worst startpoint] [dict get $worst endpoint]]
  puts $text $line
  puts "$check: $line"

  set file [open $paths a]
  puts $file "\nGroup $name\n"
  close $file
  report_checks {*}$worst_options -path_delay $side -sort_by_slack -fields {cap slew input_pins} -digits 3 >> $paths
  incr timed
}
close $table

# SRAM clock lead
# The read register is found through the repeaters after the macro's first
# read bit.
proc register_behind {pin} {
  set net [get_nets -of_objects $pin]
  while {[llength $net] == 1} {
    set next {}
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[llength [get_pins -quiet "$name/CLK"]] == 1} {
        return $cell
      }
      if {[string match {sg13g2_buf_*} [get_property $cell ref_name]] || [string match {sg13g2_inv_*} [get_property $cell ref_name]]} {
        set next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set net $next
  }
  fail "no read register behind [get_full_name $pin]"
}

# The lead of each read register's clock over its macro's, with the derates
# taken off, at this corner
if {$level eq "tcs_partition"} {
  foreach early_late {-early -late} {
    set_timing_derate $early_late -cell_delay 1.0
    set_timing_derate $early_late -net_delay 1.0
  }
  foreach macro $macros {
    set macro_name [get_full_name $macro]
    set register [register_behind [get_pins "$macro_name/A_DOUT\[0\]"]]
    set macro_clock [get_property [get_pins "$macro_name/A_CLK"] arrival_max_rise]
    set register_clock [get_property [get_pins -of_objects $register -filter "name == CLK"] arrival_max_rise]
    foreach value [list $macro_clock $register_clock] {
      if {![string is double -strict $value]} {
        fail "unparsed clock arrival $value at $macro_name"
      }
    }
    set line [format "%-14s %-5s clock lead %s: macro %.3f, read register %.3f, lead %+.3f ns without derates" \
      $level $corner $macro_name $macro_clock $register_clock [expr {$register_clock - $macro_clock}]]
    puts $text $line
    puts "$check: $line"
  }
}

# Same paths under other constraints
# Given the table of a run under other constraints, each of its paths is
# timed again here from the same start to the same end.
if {[info exists ::env(COMPARE)] && $::env(COMPARE) ne ""} {
  set compare [open [need_file $::env(COMPARE)]]
  set rows [split [string trim [read $compare]] \n]
  close $compare
  if {[lindex $rows 0] ne [join $columns \t]} {
    fail "$::env(COMPARE) is no table of this script"
  }
  set same [open $report_dir/same_paths.tsv w]
  puts $same [join {group slack_ns compared_slack_ns startpoint endpoint} \t]
  foreach row [lrange $rows 1 end] {
    set fields [split $row \t]
    if {[llength $fields] != [llength $columns]} {
      fail "unparsed line in $::env(COMPARE): $row"
    }
    foreach column $columns value $fields {
      set compared($column) $value
    }
    if {$compared(side) ne $side} {
      fail "$::env(COMPARE) holds $compared(side) paths, not $side"
    }
    if {$compared(from) eq "port"} {
      set start [get_ports -quiet $compared(from_name)]
    } else {
      set start [get_cells -quiet $compared(from_name)]
    }
    if {[string first / $compared(endpoint)] >= 0} {
      set end [get_pins -quiet $compared(endpoint)]
    } else {
      set end [get_ports -quiet $compared(endpoint)]
    }
    if {[llength $start] != 1 || [llength $end] != 1} {
      fail "path of group $compared(group) not found ($compared(from_name) to $compared(endpoint))"
    }

    set path [worst_path $compared(group) [list -from $start -to $end]]
    if {[dict size $path] == 0} {
      fail "no timed path from $compared(from_name) to $compared(endpoint) (group $compared(group))"
    }
    puts $same [join [list $compared(group) [ns [dict get $path slack]] $compared(slack_ns) $compared(startpoint) $compared(endpoint)] \t]
    set line [format "%-14s %-5s %-3s %-26s slack %s here, %s in the compared run" $level $corner $side \
      $compared(group) [ns [dict get $path slack]] $compared(slack_ns)]
    puts $text "same path: $line"
    puts "$check: same path $line"
  }
  close $same
}
close $text

puts "$check: timed $run, $timed groups"
