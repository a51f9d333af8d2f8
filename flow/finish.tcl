# Fill, final database, extraction and GDS, or one view of the final partition

source [file join [file dirname [info script]] common.tcl]

set final_dir [stage_dir final]

# Partition views, one mode and corner a session
# VIEW is lef, a corner for the functional views, or shift_ and a corner for
# the shift-mode views, each read with the SDC of its mode. With several
# corners loaded, a view gets the slow corner's clock-to-output, which hides
# hold misses at the top. The SDC has no set_driving_cell, whose buffer would
# otherwise be counted into every arc.
if {[info exists ::env(VIEW)]} {
  set view $::env(VIEW)
  set views_dir [file dirname $::env(SDC)]
  read_libraries [expr {$view eq "lef" ? "slow" : [lindex [split $view _] end]}]
  read_db $final_dir/final.odb
  if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$partition_master.lef
    exit
  }
  # The parasitics come first, so that the port budgets' reference registers
  # are picked on the extracted tree.
  read_spef $final_dir/final.spef
  set ::clock_tree_built 1
  read_constraints
  if {$::constraint_warnings > 0} {
    puts "FAIL view $view: $::constraint_warnings warnings while reading $::env(SDC)"
    exit 1
  }
  set_propagated_clock [all_clocks]
  write_timing_model -library_name ${partition_master}_$view $views_dir/${partition_master}_$view.lib
  exit
}

# Both corners
define_corners slow fast
read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
if {$level eq "tcs_top"} {
  read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
}
foreach corner {slow fast} {
  read_liberty -corner $corner $cell_dir/lib/sg13g2_stdcell_$cell_corner($corner).lib
  read_liberty -corner $corner $sram_dir/lib/${sram_master}_$sram_corner($corner).lib
  if {$level eq "tcs_top"} {
    read_liberty -corner $corner $::env(PARTITION_VIEWS)/${partition_master}_$corner.lib
  }
}
read_db $layout_dir/eco/eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_values

# Fill
filler_placement $fill_cells
global_connect
check_placement

# Final checks and database
detailed_route -check_only -output_drc $final_dir/drc.rpt
set report [open $final_dir/drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
set antennas [check_antennas -report_file $final_dir/antenna.rpt]
if {$violations > 0 || $antennas > 0} {
  puts "FAIL final: $violations router violations, $antennas antenna nets"
  write_def $final_dir/final.def
  exit 1
}
set figures [list router_violations $violations antenna_nets $antennas \
  utilization_pct [format %.1f [utilization]]]
finish_stage final final $figures all

# Extracted timing
# Extraction comes after the checkpoint because it drops the router's patches.
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/final.spef
read_spef $final_dir/final.spef
set figures [report_timing $final_dir/final.timing]
foreach corner {slow fast} {
  lappend figures setup_wns_${corner}_ns [format %.3f [worst_slack -max -corner $corner]] \
    hold_wns_${corner}_ns [format %.3f [worst_slack -min -corner $corner]]
}
set report [open $final_dir/final.rpt a]
foreach {figure value} $figures {
  puts $report [format "%-28s %s" $figure $value]
}
close $report

# GDS
# The DEF is read with the kit's layer map, which puts pins on the drawing
# and the pin datatype, and every cell's abstract is then replaced by its
# layout. The reader takes relative LEF paths from the DEF's folder, so
# they are made absolute. The library's unused cells are pruned, so the
# design is the only top cell.
set gds_files [list $cell_dir/gds/sg13g2_stdcell.gds $sram_dir/gds/$sram_master.gds]
set lef_files [list $cell_dir/lef/sg13g2_tech.lef $cell_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_master.lef]
if {$level eq "tcs_top"} {
  lappend gds_files $::env(PARTITION_VIEWS)/$partition_master.gds
  lappend lef_files $::env(PARTITION_VIEWS)/$partition_master.lef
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
set ::env(GDS_MAP) $kit_dir/libs.tech/klayout/tech/sg13g2.map
set ::env(GDS_LEFS) [lmap path $lef_files {file normalize $path}]
set ::env(GDS_DEF) $final_dir/final.def
set ::env(GDS_CELLS) $gds_files
set ::env(GDS_OUT) $final_dir/final.gds
exec $::env(PYTHON_EXE) -c $merge >@ stdout 2>@ stderr
