# Power of tcs_top at one crossing every bunch spacing, beside the workload's busy window

package require json

proc fail {message} {
  puts "power-crossing-rate: FAIL, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
  return $path
}

set period_ns $::env(RATE_PERIOD_NS)
set spacing_ns $::env(RATE_SPACING_NS)
set crossing_cycles $::env(RATE_CYCLES)
set goal_mw $::env(RATE_GOAL_MW)
set report_dir $::env(RATE_REPORT_DIR)
file mkdir $report_dir

# Window figures from the simulation logs
proc window_figures {window log} {
  set file [open [need_file $log]]
  set text [read $file]
  close $file
  if {![regexp -line {^crossing_rate_tb: dumped (\S+) to (\S+) ns} $text -> start end]} {
    fail "the $window run dumped no window"
  }
  set figures [dict create start $start end $end]
  foreach name {crossings cycles crossing_cycles_min crossing_cycles_max cells_per_crossing frames cells_per_frame} {
    if {![regexp -line "^FIGURE window_$name (\[0-9.\]+)\$" $text -> value]} {
      fail "the $window run gave no window_$name"
    }
    dict set figures $name $value
  }
  if {[dict get $figures crossings] == 0} {
    fail "the $window window from $start to $end ns holds no crossings"
  }
  if {[dict get $figures cycles] == 0} {
    fail "the $window window from $start to $end ns holds no core cycles"
  }
  dict set figures rate [expr {1000.0 * [dict get $figures crossings] / ([dict get $figures cycles] * $::period_ns)}]
  return $figures
}

foreach window {STRETCH BUSY} {
  need_file $::env(RATE_${window}_VCD)
}
set stretch [window_figures stretch $::env(RATE_STRETCH_LOG)]
set busy [window_figures busy $::env(RATE_BUSY_LOG)]

# The stretch must run at the bunch spacing throughout
if {[dict get $stretch crossing_cycles_min] != $crossing_cycles || [dict get $stretch crossing_cycles_max] != $crossing_cycles} {
  fail [format "the stretch holds crossings of %d to %d core cycles, not %d" \
    [dict get $stretch crossing_cycles_min] [dict get $stretch crossing_cycles_max] $crossing_cycles]
}
set spacing_rate [expr {1000.0 / $spacing_ns}]
if {abs([dict get $stretch rate] / $spacing_rate - 1.0) > 0.005} {
  fail [format "the stretch runs at %.2f crossings per us, not one every %s ns" [dict get $stretch rate] $spacing_ns]
}

# Libraries at the typical corner
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
read_lef [need_file $cell_dir/lef/sg13g2_tech.lef]
read_lef [need_file $cell_dir/lef/sg13g2_stdcell.lef]
read_lef [need_file $::env(SRAM_DIR)/lef/$sram_master.lef]
read_liberty [need_file $cell_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty [need_file $::env(SRAM_DIR)/lib/${sram_master}_typ_1p20V_25C.lib]

# Partition netlist inside the top, kept as a hierarchy for its SPEF
read_verilog [need_file $::env(RATE_PARTITION_NETLIST)]
read_verilog [need_file $::env(RATE_TOP_NETLIST)]
link_design -hier tcs_top
read_sdc [need_file $::env(RATE_SDC)]

# Parasitics
proc unannotated_drivers {} {
  utl::redirectStringBegin
  report_parasitic_annotation
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "report_parasitic_annotation gave no count"
  }
  return $count
}

if {$::env(RATE_PARTITION_SPEF) ne "" && $::env(RATE_TOP_SPEF) ne ""} {
  set drivers [unannotated_drivers]
  foreach partition {0 1 2 3} {
    read_spef -path u_partition_$partition [need_file $::env(RATE_PARTITION_SPEF)]
  }
  read_spef [need_file $::env(RATE_TOP_SPEF)]
  set extracted [expr {$drivers - [unannotated_drivers]}]

  # Open spare outputs drive no wire
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set open [regexp -all -line {^\s*(\S+/)?spare_c[0-9]+_[a-z0-9]+_[0-9]+/\S+$} [utl::redirectStringEnd]]
  set drivers [expr {$drivers - $open}]
  if {$extracted < 0.95 * $drivers} {
    fail "the SPEF files give parasitics for only $extracted of $drivers drivers ($open open spare outputs apart)"
  }
  set mark "extracted parasitics on $extracted of $drivers drivers"
} else {
  set mark "estimate, no wire parasitics"
}

# Activity and power of one window
# The second read_vcd replaces every activity of the first, because both
# files cover the same pins.
proc window_power {window vcd} {
  utl::redirectStringBegin
  read_vcd -scope $::env(RATE_SCOPE) $vcd
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
    fail "read_vcd gave no annotation count for the $window window"
  }
  if {[regexp -line {^\[WARNING.*$} $messages warning]} {
    fail "read_vcd warned on the $window window: $warning"
  }

  utl::redirectStringBegin
  report_activity_annotation
  set origins [utl::redirectStringEnd]
  set pins 0
  foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $origins] {
    incr pins $count
  }
  if {$pins == 0 || $annotated < 0.95 * $pins} {
    fail "only $annotated of $pins pins were annotated in the $window window"
  }

  report_power -digits 6 > $::report_dir/$window.rpt
  report_power -format json -digits 6 > $::report_dir/$window.json
  set file [open $::report_dir/$window.json]
  set groups [json::json2dict [read $file]]
  close $file
  foreach group {Total Macro} {
    if {![dict exists $groups $group total]} {
      fail "the power report of the $window window has no $group row"
    }
  }
  set total_w [dict get $groups Total total]
  set macro_w [dict get $groups Macro total]
  if {$total_w <= 0.0} {
    fail "the $window window shows no power"
  }
  return [list [expr {$total_w * 1e3}] [expr {($total_w - $macro_w) * 1e3}] [expr {$macro_w * 1e3}] $annotated $pins]
}

foreach window {stretch busy} {
  set figures [set $window]
  lassign [window_power $window $::env(RATE_[string toupper $window]_VCD)] total_mw cell_mw macro_mw annotated pins
  dict set $window power $total_mw
  puts [format "%s window %s to %s ns: %d crossings in %d core cycles, %.2f per us, %d to %d cycles each;\
    %.2f nonzero cells per crossing, %.2f cells sent per frame; total %.3f mW (standard cells %.3f, SRAMs %.3f),\
    %d of %d pins annotated" \
    $window [dict get $figures start] [dict get $figures end] [dict get $figures crossings] [dict get $figures cycles] \
    [dict get $figures rate] [dict get $figures crossing_cycles_min] [dict get $figures crossing_cycles_max] \
    [dict get $figures cells_per_crossing] [dict get $figures cells_per_frame] $total_mw $cell_mw $macro_mw $annotated $pins]
  puts [format "FIGURE %s_power_mw %.3f" $window $total_mw]
  puts [format "FIGURE %s_crossings_per_us %.2f" $window [dict get $figures rate]]
  puts [format "FIGURE %s_cells_per_crossing %.2f" $window [dict get $figures cells_per_crossing]]
}

# Verdict
set power_mw [dict get $stretch power]
set rate [dict get $stretch rate]
puts [format "FIGURE power_ratio %.3f against a crossing rate ratio of %.3f" \
  [expr {$power_mw / [dict get $busy power]}] [expr {$rate / [dict get $busy rate]}]]
set mark [format "%s; %.2f nonzero cells per crossing against %.2f in the busy window" \
  $mark [dict get $stretch cells_per_crossing] [dict get $busy cells_per_crossing]]
if {$power_mw > $goal_mw} {
  fail [format "%.3f mW at %.2f crossings per us, above %s mW (%s)" $power_mw $rate $goal_mw $mark]
}
puts [format "power-crossing-rate: PASS, %.3f mW at %.2f crossings per us against %s mW (%s)" $power_mw $rate $goal_mw $mark]
