# Worst clock and data transitions of one level at the slow corner, on a
# given extraction (the flow's or the sign-off command's), against the
# limits. Run in OpenSTA:
#   LEVEL NETLIST SPEF SDC SRAM_DIR CLOCK_LIMIT_NS [PARTITION_VIEWS] REPORT
# The data limit is the SDC's, as the slew report gives it. OpenSTA's slew
# report gives clock pins that limit too and not the SDC's clock-path limit,
# so clock pins are judged against CLOCK_LIMIT_NS, the specification's.
# A line of the slew report that does not parse, or a kind with no pin, fails.

proc fail {message} {
  puts "transitions: FAIL $::env(LEVEL), $message"
  exit 1
}

foreach name {LEVEL NETLIST SPEF SDC SRAM_DIR CLOCK_LIMIT_NS REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level $::env(LEVEL)
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set files [list $cell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(SRAM_DIR)/lib/${sram_master}_slow_1p08V_125C.lib]
if {$level eq "tcs_top"} {
  lappend files $::env(PARTITION_VIEWS)/tcs_partition_slow.lib
}
lappend files $::env(NETLIST) $::env(SPEF) $::env(SDC)
foreach path $files {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

# Design
foreach lib [lrange $files 0 end-3] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_spef $::env(SPEF)

# Every connected driver must have parasitics, so that an extraction of
# another layout fails instead of giving slews without wire. Outputs without
# loads, such as the spares', have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set counts [regexp -all -inline {Found (\d+) (partially )?unannotated} $text]
if {[llength $counts] != 6} {
  fail "report_parasitic_annotation gave no counts"
}
set bare {}
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [string trim $line] ne ""} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
      lappend bare [string trim $line]
    }
  }
}
if {[llength $bare] > 0 || [lindex $counts 4] > 0} {
  fail "[llength $bare] drivers without parasitics ([lrange $bare 0 2]), [lindex $counts 4] partly without, in [file tail $::env(SPEF)]"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Slews
# Case analysis is lifted, as in the flow's repair, so that scan_en and
# scan_mode are judged too.
set held [get_ports -quiet {scan_en scan_mode}]
unset_case_analysis $held
sta::redirect_string_begin
report_check_types -max_slew -max_count 10000000 -digits 4
set text [sta::redirect_string_end]

array set over {clock 0 data 0}
foreach line [split $text \n] {
  if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
        -> name limit slew slack]} {
    fail "unparsed line '$line'"
  }
  # Ports count as data.
  set pin [get_pins -quiet $name]
  set kind data
  if {[llength $pin] > 0 && [llength [get_property $pin clocks]] > 0} {
    set kind clock
  } elseif {[llength $pin] == 0 && [llength [get_ports -quiet $name]] == 0} {
    fail "no pin or port $name"
  }
  if {$kind eq "clock"} {
    set limit [expr {min($limit, $::env(CLOCK_LIMIT_NS))}]
  }
  if {$slew > $limit} {
    incr over($kind)
  }
  if {![info exists worst($kind)] || $slew > [lindex $worst($kind) 1]} {
    set worst($kind) [list $name $slew $limit]
  }
}

set report [open $::env(REPORT) w]
puts $report "level $level, extraction [file tail $::env(SPEF)]"
foreach kind {clock data} {
  if {![info exists worst($kind)]} {
    close $report
    fail "no $kind pin has a limit"
  }
  lassign $worst($kind) name slew limit
  puts $report [format "%-6s %.4f ns of %.2f  %s" $kind $slew $limit $name]
}
puts $report "pins over their limit: clock $over(clock), data $over(data)"
close $report
set figures "clock [lindex $worst(clock) 1] ns, data [lindex $worst(data) 1] ns on [file tail $::env(SPEF)]"
if {$over(clock) + $over(data) > 0} {
  fail "$over(clock) clock and $over(data) data pins over their limits; worst $figures"
}
puts "transitions: PASS $level, worst $figures"
exit 0
