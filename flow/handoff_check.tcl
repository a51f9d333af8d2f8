# Port slacks of the block at one corner, from its hand-off views, the routed top or the flat design

set side $::env(SIDE)
set corner $::env(CORNER)

# Flat design
# Both levels' netlists and parasitics are linked flat, with the partition in
# all four instances, so no timing view of either level is read. This side
# runs in the static timing tool, as the flat timing check does.
if {$side eq "flat"} {
  set check handoff-check
  set run "flat $corner"
  source [file join [file dirname [info script]] .. scripts flat_design.tcl]
} else {
  source [file join [file dirname [info script]] common.tcl]

  proc fail {message} {
    puts "handoff-check: FAIL $::side $::corner, $message"
    exit 1
  }

  proc need_file {path} {
    if {![file readable $path]} {
      fail "cannot read $path"
    }
    return $path
  }

  # Views as chip integration loads them
  # The wrapper brings every port of the block straight out, so the block's
  # SDC applies to it unchanged.
  if {$side eq "view"} {
    read_lef [need_file $cell_dir/lef/sg13g2_tech.lef]
    read_lef [need_file $cell_dir/lef/sg13g2_stdcell.lef]
    read_lef [need_file $::env(BLOCK_LEF)]
    read_liberty [need_file $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
    read_liberty [need_file $::env(BLOCK_LIB)]
    read_verilog [need_file $::env(WRAPPER)]
    link_design tcs_top_wrapper
  } else {
    read_libraries $corner
    read_db [need_file $layout_dir/final/final.odb]
    read_spef [need_file $::env(SPEF)]
    set ::clock_tree_built 1
  }

  need_file $::env(SDC)
  read_constraints
  if {$::constraint_warnings > 0} {
    fail "$::constraint_warnings warnings while reading $::env(SDC)"
  }
  set_propagated_clock [all_clocks]
}

# Port slacks
# A port that the view lacks counts as missing, whether the abstract or the
# timing view leaves it out. Each other port is named by the clock of its
# worst setup path, or none where only a set_max_delay bounds it. The far
# clock is the one at the other end of that path, the capture clock of an
# input and the launch clock of an output.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
if {$side eq "view"} {
  set master [[ord::get_db] findMaster tcs_top]
}
set table [open $::env(SLACK_FILE) w]
puts $table "port\tdirection\tclock\tfar_clock\tpresent\tslack_max_ns\tslack_min_ns"
set missing 0
set signals 0
foreach port [lsort [lmap object [get_ports *] {get_full_name $object}]] {
  set object [get_ports $port]
  set direction [get_property $object direction]
  if {$direction ni {input output}} {
    continue
  }
  incr signals
  set present 1
  if {$side eq "view"} {
    set pin [get_pins -quiet u_block/$port]
    if {$pin eq "" || $master eq "NULL" || [$master findMTerm $port] eq "NULL" || [$pin liberty_port] eq "NULL"} {
      set present 0
      incr missing
    }
  }
  set clock none
  set far_clock none
  if {$port in $clock_ports} {
    set clock source
    set far_clock source
  } else {
    set ends [expr {$direction eq "input" ? [find_timing_paths -from $object -path_delay max -sort_by_slack] \
      : [find_timing_paths -to $object -path_delay max -sort_by_slack]}]
    set end [lindex $ends 0]
    if {$end ne ""} {
      set near [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]
      set far [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]
      set port_clock [get_property $end $near]
      if {$port_clock ne "" && $port_clock ne "NULL"} {
        set clock [get_name $port_clock]
      }
      set other_clock [get_property $end $far]
      if {$other_clock ne "" && $other_clock ne "NULL"} {
        set far_clock [get_name $other_clock]
      }
    }
  }
  puts $table [join [list $port $direction $clock $far_clock $present \
    [get_property $object slack_max] [get_property $object slack_min]] \t]
}
close $table
if {$side eq "view"} {
  puts "handoff-check: $side $corner, $signals signal ports, $missing missing from the views"
} else {
  puts "handoff-check: $side $corner, $signals signal ports"
}
