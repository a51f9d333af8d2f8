# Final netlists, constraints and parasitics of one level at one corner

proc fail {message} {
  puts "$::check: FAIL $::run, $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Output of a command as text; an error fails the check
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} error]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    fail "[lindex $command 0]: $error"
  }
  return $text
}

# Libraries of the corner
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
set corner $::env(CORNER)
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
read_liberty [need_file $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib]
read_liberty [need_file $::env(SRAM_DIR)/lib/${sram_master}_$sram_corner($corner).lib]

# Netlists
# At the top the partition's netlist is linked into all four instances.
set level $::env(LEVEL)
read_verilog [need_file $::env(PARTITION_NETLIST)]
if {$level eq "tcs_top"} {
  read_verilog [need_file $::env(TOP_NETLIST)]
}
link_design $level

# Constraints
# Port budgets count from the built tree's mean arrival, as at sign-off.
# Every warning counts as an error, because a pattern that matches nothing
# only warns.
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  set messages [captured [list read_sdc [need_file $sdc]]]
  puts -nonewline $messages
  if {[regexp -line {^Warning.*$} $messages warning]} {
    fail "$sdc: $warning"
  }
}
if {[llength [all_clocks]] == 0} {
  fail "the constraints define no clock"
}
set_propagated_clock [all_clocks]

# Parasitics
# The partition's SPEF goes into each instance. The boundary file, read
# last, holds every net that crosses a partition edge with both shares.
if {$level eq "tcs_top"} {
  foreach partition [get_cells -filter "ref_name == tcs_partition"] {
    read_spef -path [get_full_name $partition] [need_file $::env(PARTITION_SPEF)]
  }
  read_spef [need_file $::env(TOP_SPEF)]
  read_spef [need_file $::env(BOUNDARY_SPEF)]
} else {
  read_spef [need_file $::env(PARTITION_SPEF)]
}

# Every driver with loads must have its wires. The unused outputs of an
# SRAM drive nets without loads, which have no parasitics.
set text [captured {report_parasitic_annotation -report_unannotated}]
set counts [regexp -all -inline {Found (\d+) (partially )?unannotated} $text]
if {[llength $counts] != 6} {
  fail "report_parasitic_annotation gave no counts"
}
set bare {}
set partial [lindex $counts 4]
set section ""
foreach line [split $text \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [string trim $line] ne ""} {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]]] > 1} {
      lappend bare $name
    }
  }
}
if {[llength $bare] > 0 || $partial > 0} {
  fail "[llength $bare] drivers without parasitics ([lrange $bare 0 2]), $partial partly without"
}
puts "$::check: $::run, every connected driver annotated, [lindex $counts 1] outputs without loads left out"
