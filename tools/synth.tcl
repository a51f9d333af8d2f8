# gatesyn script: gatesyn tools/synth.tcl LEVEL OUT_DIR THREADS RTL_FILES..
lassign $argv level out threads
set rtl_files [lrange $argv 3 end]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set release build/sram
set_thread_count $threads

# Libraries: cells first, since the first file sets the units
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $release/lib/*_slow_1p08V_125C.lib]] {
  read_liberty $lib
}
if {[info exists env(PARTITION_LIB)] && $env(PARTITION_LIB) ne ""} {
  read_liberty $env(PARTITION_LIB)
}

# Wires from the process, not the library's wire load model
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach lef [lsort [glob $release/lef/*.lef]] {
  read_lef $lef
}

# Cells kept out of the logic
# Clock gates are instantiated by tcs_clock_gate only, and sighold is a bus
# keeper.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}
# Scan flip-flops are swapped in by the layout's scan step after the floorplan.
set_dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_* sg13g2_sdfrbpq_*}
# Delay cells are for hold repair in layout, and the design has no three-state
# nets.
set_dont_use {sg13g2_dlygate4sd* sg13g2_ebufn_* sg13g2_einvn_*}
# Fill, decap and antenna cells have no logic function.
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp}

# Register policy
# Every register of the RTL keeps its name and polarity, so that the RTL check
# of the final netlist and the equivalence proof can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
if {$level eq "tcs_top"} {
  read_rtl -top tcs_top -blackbox tcs_partition $rtl_files
} else {
  read_rtl -top $level $rtl_files
}
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Synthesis
file mkdir $out
synthesize -stages $out/stages
write_netlist $out/synth.v

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_self_check > $out/self_check.txt

# Summary, with and without buffers
# Macros and black boxes are counted apart from the cells.
set cells 0
set buffers 0
set macros 0
set area 0.0
set buffer_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  if {$cell_area eq "" || [get_property $cell is_macro] || [get_property $cell is_memory]} {
    incr macros
    if {$cell_area ne ""} {
      set macro_area [expr {$macro_area + $cell_area}]
    }
    continue
  }
  incr cells
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
}
set summary [open $out/summary.txt w]
puts $summary "level $level"
puts $summary "cells $cells"
puts $summary "cells_without_buffers [expr {$cells - $buffers}]"
puts $summary "buffers_and_inverters $buffers"
puts $summary "registers [llength [all_registers -cells]]"
puts $summary "macros $macros"
puts $summary [format "cell_area_um2 %.1f" $area]
puts $summary [format "cell_area_without_buffers_um2 %.1f" [expr {$area - $buffer_area}]]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "worst_slack_ns %.3f" [worst_slack -max]]
puts $summary [format "total_negative_slack_ns %.3f" [total_negative_slack -max]]
close $summary
