# Shared set-up and checks of the layout stages

set level $::env(LEVEL)
set layout_dir $::env(LAYOUT_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings/$level.tcl

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_dir $kit_dir/libs.ref/sg13g2_stdcell
set sram_dir $::env(SRAM_DIR)
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set partition_master tcs_partition

proc stage_dir {stage} {
  set dir $::layout_dir/$stage
  file mkdir $dir
  return $dir
}

# Liberty corners of the cells and the SRAM
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc read_libraries {{corner slow}} {
  read_lef $::cell_dir/lef/sg13g2_tech.lef
  read_lef $::cell_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::sram_master.lef
  read_liberty $::cell_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
  read_liberty $::sram_dir/lib/${::sram_master}_$::sram_corner($corner).lib
  if {$::level eq "tcs_top"} {
    read_lef $::env(PARTITION_VIEWS)/$::partition_master.lef
    read_liberty $::env(PARTITION_VIEWS)/${::partition_master}_$corner.lib
  }
}

# Both corners in one session, for the final checks and extraction
proc read_final_libraries {} {
  define_corners slow fast
  read_lef $::cell_dir/lef/sg13g2_tech.lef
  read_lef $::cell_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::sram_master.lef
  if {$::level eq "tcs_top"} {
    read_lef $::env(PARTITION_VIEWS)/$::partition_master.lef
  }
  foreach corner {slow fast} {
    read_liberty -corner $corner $::cell_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib
    read_liberty -corner $corner $::sram_dir/lib/${::sram_master}_$::sram_corner($corner).lib
    if {$::level eq "tcs_top"} {
      read_liberty -corner $corner $::env(PARTITION_VIEWS)/${::partition_master}_$corner.lib
    }
  }
}

# Wire estimates
# Per-unit values of the OpenROAD flow scripts' IHP SG13G2 platform
# (setRC), which were fitted to extracted layouts. The LEF's own values
# leave out coupling and give about half the capacitance.
proc set_wire_values {} {
  set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
  set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance 1.69121E-04
  set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance 1.82832E-04
  set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance 1.66454E-04
  set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05
  set_wire_rc -signal -resistance 2.07259E-03 -capacitance 1.73072E-04
  set_wire_rc -clock -resistance 2.48603E-03 -capacitance 1.44812E-04
}

# Cells that repair must not use: clock gates and the bus keeper
proc set_repair_dont_use {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
}

# Constraints
# Every warning while the SDC is read counts as an error, because a
# pattern that matches nothing only warns.
proc read_constraints {} {
  utl::redirectStringBegin
  read_sdc $::env(SDC)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set ::constraint_warnings [regexp -all -line {^\[WARNING} $messages]
}

# Modes and corners
# Each mode gets a slow and a fast scene, so that repair sees the scan shift
# paths beside the functional ones. The libraries are read without corners
# and each scene names its own.
proc read_mode_libraries {} {
  read_lef $::cell_dir/lef/sg13g2_tech.lef
  read_lef $::cell_dir/lef/sg13g2_stdcell.lef
  read_lef $::sram_dir/lef/$::sram_master.lef
  if {$::level eq "tcs_top"} {
    read_lef $::env(PARTITION_VIEWS)/$::partition_master.lef
  }
  foreach corner {slow fast} {
    set files [list $::cell_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib \
      $::sram_dir/lib/${::sram_master}_$::sram_corner($corner).lib]
    if {$::level eq "tcs_top"} {
      lappend files $::env(PARTITION_VIEWS)/${::partition_master}_$corner.lib
    }
    foreach file $files {
      read_liberty $file
    }
    set ::corner_libraries($corner) $files
  }
}

# Warnings count as in read_constraints, summed over the modes.
proc read_mode {mode} {
  array set files [list func $::env(SDC) shift $::env(SHIFT_SDC)]
  set_mode $mode
  if {![info exists ::mode_scenes($mode)]} {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libraries($corner)
      lappend ::mode_scenes($mode) ${mode}_$corner
    }
  }
  utl::redirectStringBegin
  read_sdc $files($mode)
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  incr ::constraint_warnings [regexp -all -line {^\[WARNING} $messages]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Commands that name no scene, such as check_setup, then act on the
# functional mode.
proc read_modes {} {
  read_mode func
  read_mode shift
  set_mode func
}

# Worst setup and hold of every scene
proc scene_slacks {{suffix ""}} {
  set figures {}
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      lappend figures setup_${scene}${suffix}_ns [format %.3f [worst_slack -max -scene $scene]] \
        hold_${scene}${suffix}_ns [format %.3f [worst_slack -min -scene $scene]]
    }
  }
  return $figures
}

# Hold repair in every loaded scene, returning the number of cells it added
proc repair_hold {{margin ""}} {
  if {$margin eq ""} {
    set margin $::hold_margin
  }
  set before [llength [[block] getInsts]]
  repair_timing -hold -hold_margin $margin {*}$::repair_options
  return [expr {[llength [[block] getInsts]] - $before}]
}

proc open_stage {stage {name ""}} {
  if {$name eq ""} {
    set name $stage
  }
  read_libraries
  read_db $::layout_dir/$stage/$name.odb
  read_constraints
  set_wire_values
}

proc save_stage {stage name} {
  set dir [stage_dir $stage]
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

# Scan twin of a flop master, empty for other cells
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> base]} {
    return sg13g2_s$base
  }
  return ""
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc utilization {} {
  set cell_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [[block] getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  return [expr {100.0 * $cell_area / $core_area}]
}

# Setup and hold at the slow corner, with the worst paths in a file
proc report_timing {file} {
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap input_pins fanout} \
    -digits 3 > $file
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 >> $file
  report_tns -max >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  without_case_analysis {
    report_check_types -max_slew -max_count 10 -digits 3 {*}[slow_scenes] >> $file
  }
  return [list setup_wns_ns [format %.3f [worst_slack -max]] \
    setup_tns_ns [format %.3f [total_negative_slack -max]] \
    hold_wns_ns [format %.3f [worst_slack -min]] {*}[slew_figures]]
}

# Options of the slow scenes, none in a session with a single corner
proc slow_scenes {} {
  set names [lsearch -all -inline [lmap scene [get_scenes] {get_name $scene}] *slow]
  if {[llength $names] == 0} {
    return {}
  }
  return [list -scenes $names]
}

# Ports held by case analysis
# Both modes hold scan_mode and scan_en constant, so the timer gives their
# nets no slew and repair_design passes them by. Sign-off measures them all
# the same, and found a buf_1 driving scan_mode to the partition's four clock
# gates at 1.06 ns. Slew reports and repairs therefore run with the case
# analysis of every input port lifted, in every mode, and it is set again
# after them.
proc without_case_analysis {body} {
  set modes [expr {[info exists ::mode_scenes] ? [lsort [array names ::mode_scenes]] : {{}}}]
  set held {}
  foreach mode $modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    foreach port [all_inputs] {
      set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
      if {$value in {0 1}} {
        lappend held $mode $port $value
        unset_case_analysis $port
      }
    }
  }
  set code [catch {uplevel 1 $body} result]
  foreach {mode port value} $held {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_case_analysis $value $port
  }
  if {[info exists ::mode_scenes]} {
    set_mode func
  }
  return -code $code $result
}

# repair_design, held nets included
proc repair_slew_and_load {args} {
  without_case_analysis {
    repair_design {*}$args
  }
}

# Slew checks at the slow corner, one row a pin: name, limit, slew, slack and
# kind. The limit is the SDC's, or a tighter one of the Liberty pin (the SRAM
# inputs). A pin is of kind clock when a clock reaches it as a clock. A line
# of the report that does not parse stops the stage.
proc slew_rows {} {
  without_case_analysis {
    utl::redirectStringBegin
    report_check_types -max_slew -max_count 10000000 -digits 3 {*}[slow_scenes]
    set text [utl::redirectStringEnd]
  }
  set rows {}
  foreach line [split $text \n] {
    if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
      continue
    }
    if {[string match {\[INFO *} $line]} {
      puts $line
      continue
    }
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
          -> name limit slew slack]} {
      error "slew report: unparsed line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      set pin [get_ports $name]
    }
    set kind [expr {[llength [get_property $pin clocks]] > 0 ? "clock" : "data"}]
    lappend rows [list $name $limit $slew $slack $kind]
  }
  return $rows
}

# Worst transition of data and clock pins against their limits: for each kind
# the pin with the least slack, with its slew and limit
proc slew_figures {{suffix ""}} {
  set violations 0
  foreach row [slew_rows] {
    lassign $row name limit slew slack kind
    if {$slack < 0} {
      incr violations
    }
    if {![info exists worst($kind)] || $slack < [lindex $worst($kind) 2]} {
      set worst($kind) [list $slew $limit $slack]
    }
  }
  set figures {}
  foreach kind {data clock} {
    if {$kind eq "clock" && ![info exists worst(clock)] && ![info exists ::clock_tree_built]} {
      lappend figures slew_clock${suffix}_ns ideal
      continue
    }
    if {![info exists worst($kind)]} {
      error "slew report: no $kind pin has a limit"
    }
    lassign $worst($kind) slew limit
    lappend figures slew_${kind}${suffix}_ns $slew slew_${kind}_limit${suffix}_ns $limit
  }
  lappend figures slew_violations$suffix $violations
  return $figures
}

# Clock nets over their slew limit, less a margin in percent
# repair_design leaves clock nets alone, and the tree builder sizes its cells
# on placement estimates. These read a long trunk in the top's crowded Metal5
# at about half the capacitance of the routed wire, so a buf_2 there reached
# 0.305 ns against the limit of 0.25. The driver of each such net moves up
# one size in its family, in up to three rounds. A driver that is already the
# largest gets a buf_16 halfway to the loads over the margin, which then
# drives those loads: in release 1.1 a buf_16 fed five tree buffers over
# 1.76 mm of the top's strip, and its far end read 0.283 ns at sign-off.
# The loads are grouped by the side of the driver on which they lie (east,
# west, north or south, by the larger offset), and each side gets a buffer
# of its own: in release 1.4 one buffer halfway to loads 1.26 mm east and
# 0.96 mm west of the driver stood beside the driver and left a 2.2 mm net,
# whose east end read 0.279 ns at sign-off. A clock gate, which comes in one
# size, gets a buf_8 beside it that drives its net. A net is split once a
# call, and a buffer that this call added is not split, since its net carries
# no parasitics until the next extraction; a split of an earlier stage may be
# split again. Returns the number of swaps and splits.
proc repair_clock_slew {margin} {
  set swaps 0
  set split {}
  set earlier_splits {}
  foreach cell [get_cells -quiet *_split*] {
    lappend earlier_splits [get_full_name $cell]
  }
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    set loads {}
    foreach row [slew_rows] {
      lassign $row name limit slew slack kind
      if {$kind ne "clock" || $slew <= $limit * (1.0 - $margin / 100.0)} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {[llength $pin] == 0} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $driver]]
      if {[get_full_name $pin] ne [get_full_name $driver]} {
        dict lappend loads $inst $name
      }
      if {![dict exists $drivers $inst] || $slew > [dict get $drivers $inst]} {
        dict set drivers $inst $slew
      }
    }
    set changed 0
    dict for {inst slew} $drivers {
      set master [get_property [get_cells $inst] ref_name]
      if {[llength [get_pins -quiet $inst/GCLK]] == 1 && $inst ni $split} {
        # A clock gate has one size only: a buf_8 beside it drives its net.
        set box [[[block] findInst $inst] getBBox]
        set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -net [get_nets -of_objects [get_pins $inst/GCLK]] -buffer_cell sg13g2_buf_8 \
          -location $location -buffer_name clock_gate_drive -net_name clock_gate_drive
        puts "clock slew: $inst ($master at $slew ns) gets a buf_8 after it"
        lappend split $inst
        incr swaps
        incr changed
        continue
      }
      if {![regexp {^(sg13g2_(?:buf|inv))_([0-9]+)$} $master -> family size]} {
        puts "clock slew: $inst ($master at $slew ns) is left"
        continue
      }
      if {$size < 16} {
        replace_cell $inst ${family}_[expr {$size * 2}]
        incr swaps
        incr changed
        continue
      }
      if {([string match *_split* $inst] && $inst ni $earlier_splits) || $inst in $split || ![dict exists $loads $inst]} {
        puts "clock slew: $inst ($master at $slew ns) cannot grow"
        continue
      }
      set box [[[block] findInst $inst] getBBox]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set sides {}
      foreach name [dict get $loads $inst] {
        set box [[[block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set dx [expr {$x - $driver_x}]
        set dy [expr {$y - $driver_y}]
        if {abs($dx) >= abs($dy)} {
          set side [expr {$dx >= 0 ? "east" : "west"}]
        } else {
          set side [expr {$dy >= 0 ? "north" : "south"}]
        }
        dict lappend sides $side [list $name $x $y]
      }
      dict for {side entries} $sides {
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $entries {
          lassign $entry name x y
          lappend pins $name
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $pins]
        set x [expr {(($sum_x / $count) + $driver_x) / 2.0}]
        set y [expr {(($sum_y / $count) + $driver_y) / 2.0}]
        set location [list [microns $x] [microns $y]]
        insert_buffer -load_pins [get_pins $pins] -buffer_cell sg13g2_buf_16 -location $location \
          -buffer_name ${inst}_split -net_name ${inst}_split
        puts "clock slew: $inst ($master at $slew ns) split, buf_16 at $location before $count loads to the $side"
        incr swaps
      }
      lappend split $inst
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  return $swaps
}

# Stage checks
# check_setup also lists endpoints whose only bound is a set_max_delay from
# an unclocked port (raw resets, ring_update). An endpoint counts as
# unconstrained only if no path to it has a finite slack.
proc check_constraints {} {
  set failures {}
  if {$::constraint_warnings > 0} {
    lappend failures "constraints: $::constraint_warnings warnings while reading the SDC"
  }
  utl::redirectStringBegin
  check_setup -verbose -no_clock -generated_clocks -loops
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  # Spare flops, whose clock pins are tied, are the only unclocked registers
  # allowed; they are counted apart.
  set spare_pins 0
  set other {}
  set warning ""
  foreach line [split $text \n] {
    if {[regexp {^Warning} $line]} {
      set warning $line
      if {![regexp {unclocked register} $line]} {
        lappend other $line
      }
    } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
      if {[regexp {unclocked register} $warning] && [string match spare_*/CLK $pin]} {
        incr spare_pins
      } else {
        lappend other $pin
      }
    }
  }
  if {$spare_pins > 0} {
    puts "check_constraints: $spare_pins spare flop clock pins, tied, not counted as unclocked"
  }
  if {[llength $other] > 0} {
    lappend failures "constraints: check_setup finds unclocked registers, loops or lost clocks"
  }
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints
  set text [utl::redirectStringEnd]
  set open 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
      set pins [get_ports -quiet $name]
    }
    set slack [get_property $pins slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      incr open
      puts "unconstrained endpoint $name"
    }
  }
  if {$open > 0} {
    lappend failures "constraints: $open unconstrained endpoints"
  }
  return $failures
}

proc check_macros {} {
  set failures {}
  set grid [[[block] getTech] getManufacturingGrid]
  set die [[block] getDieArea]
  set placed {}
  foreach inst [macros] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend failures "macro $name is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "macro $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $placed {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
    lappend placed $inst
  }
  return $failures
}

# Grid modes: none before the grid exists, fixed while the cells are not
# yet legal (only macros and pins count), all once they are.
proc check_supplies {grid} {
  set failures {}
  set open 0
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 10} {
          puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
        }
      }
    }
  }
  if {$open > 0} {
    lappend failures "supplies: $open supply pins on no net"
  }
  if {$grid ne "none"} {
    set options [expr {$grid eq "fixed" ? "-floorplanning" : ""}]
    foreach net {VDD VSS} {
      if {[catch {check_power_grid -net $net {*}$options} message]} {
        lappend failures "supplies: $net grid is not connected ($message)"
      }
    }
  }
  return $failures
}

# Runs the stage checks, writes the report and the checkpoint. A stage
# that fails leaves its DEF for inspection but no .odb, so make stops.
proc finish_stage {stage name figures grid} {
  set failures [concat [check_constraints] [check_macros] [check_supplies $grid]]
  set report [open [stage_dir $stage]/$name.rpt w]
  puts $report "$::level $name"
  foreach {figure value} $figures {
    puts $report [format "%-28s %s" $figure $value]
  }
  if {[llength $failures] == 0} {
    puts $report "checks                       pass"
  }
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
  close $report
  if {[llength $failures] > 0} {
    foreach failure $failures {
      puts "FAIL $failure"
    }
    file delete [stage_dir $stage]/$name.odb
    write_def [stage_dir $stage]/$name.def
    exit 1
  }
  save_stage $stage $name
}

# GDS of a final layout
# The DEF is read with the kit's layer map, which puts pins on the drawing
# and the pin datatype, and every cell's abstract is then replaced by its
# layout. The reader takes relative LEF paths from the DEF's folder, so
# they are made absolute. The library's unused cells are pruned, so the
# design is the only top cell.
proc write_final_gds {def gds} {
  set gds_files [list $::cell_dir/gds/sg13g2_stdcell.gds $::sram_dir/gds/$::sram_master.gds]
  set lef_files [list $::cell_dir/lef/sg13g2_tech.lef $::cell_dir/lef/sg13g2_stdcell.lef \
    $::sram_dir/lef/$::sram_master.lef]
  if {$::level eq "tcs_top"} {
    lappend gds_files $::env(PARTITION_VIEWS)/$::partition_master.gds
    lappend lef_files $::env(PARTITION_VIEWS)/$::partition_master.lef
  }
  set merge {
import os
import sys
import klayout.db as db

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.environ["GDS_MAP"]
config.lef_files = os.environ["GDS_LEFS"].split()
config.read_lef_with_def = False
layout = db.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.top_cell()

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.upper().startswith("VIA"):
        cell.clear()

merge_options = db.LoadLayoutOptions()
merge_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in os.environ["GDS_CELLS"].split():
    layout.read(path, merge_options)

for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.cell(index).prune_cell()

empty = [layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()]
if empty:
    sys.exit("cells without layout: " + " ".join(empty[:20]))
layout.write(os.environ["GDS_OUT"])
  }
  set ::env(GDS_MAP) $::kit_dir/libs.tech/klayout/tech/sg13g2.map
  set ::env(GDS_LEFS) [lmap path $lef_files {file normalize $path}]
  set ::env(GDS_DEF) $def
  set ::env(GDS_CELLS) $gds_files
  set ::env(GDS_OUT) $gds
  exec $::env(PYTHON_EXE) -c $merge >@ stdout 2>@ stderr
}
