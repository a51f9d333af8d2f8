# Abstract, or the timing view of one mode and corner, of the final top for chip integration

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set view_file $::env(VIEW_FILE)
set corner [expr {$view eq "lef" ? "slow" : [lindex [split $view _] end]}]

# Libraries
# A shift-mode view (shift_ and a corner) is built on the partition's own
# shift-mode view. The functional one bounds the resets by their functional
# maximum delay, without removal arcs, so a top view built on it reads too
# much recovery slack on core_rst_n.
if {[string match shift_* $view]} {
  read_lef $cell_dir/lef/sg13g2_tech.lef
  read_lef $cell_dir/lef/sg13g2_stdcell.lef
  read_lef $sram_dir/lef/$sram_master.lef
  read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
  read_liberty $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
  read_liberty $::env(PARTITION_VIEWS)/${partition_master}_$view.lib
} else {
  read_libraries $corner
}
read_db $layout_dir/final/final.odb

proc fail {message} {
  puts "handoff-views: FAIL $::view, $message"
  exit 1
}

# Abstract
# Every layer up to TopMetal1 is blocked over the die. The abstract also
# blocks the supply layer, which holds nothing but the straps, so that
# obstruction is taken out: the straps stay pins and the chip may route
# between them.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_file.raw
  set file [open $view_file.raw]
  set text [read $file]
  close $file
  set supply_obstruction "\n    LAYER $supply_layer ;(\n     RECT \[^\n\]*)+"
  if {[regsub -all $supply_obstruction $text "" text] != 1} {
    fail "no single $supply_layer obstruction in the abstract"
  }
  set file [open $view_file w]
  puts -nonewline $file $text
  close $file
  file delete $view_file.raw
  exit
}

# Timing view, one mode and corner a session
# The SPEF is read ahead of the SDC, so that the reference registers of the
# port budgets are chosen on the extracted clock tree.
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints
if {$::constraint_warnings > 0} {
  fail "$::constraint_warnings warnings while reading $::env(SDC)"
}
set_propagated_clock [all_clocks]
write_timing_model -library_name tcs_top_$view $view_file
