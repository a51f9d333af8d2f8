# Clock tree and its repair, at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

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
read_db $layout_dir/place/place.odb
read_constraints
set_wire_values
set_repair_dont_use

# Port buffers
# The placement left ports wired straight to registers. Each port that
# switches gets a buffer, and scan_en and scan_mode, which the modes hold by
# case analysis, get their fanout repaired like any other net.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports
detailed_placement

# Tree
# The tree is bounded in skew, because the builder otherwise spends skew on
# setup and the SRAMs' clocks must not come later than the read registers'.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -apply_ndr none
foreach clock_net $cts_buffer_nets {
  insert_buffer -net $clock_net -buffer_cell $cts_small_buffer \
    -buffer_name ${clock_net}_root -net_name ${clock_net}_root
}
detailed_placement

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > [stage_dir cts]/skew.rpt
report_clock_latency -digits 3 >> [stage_dir cts]/skew.rpt

# Repair
# Hold is repaired with a margin at both corners, because the SRAMs' data
# and address pins need up to 1 ns of hold, and a thin margin here was lost
# after extraction.
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
detailed_placement
check_placement

estimate_parasitics -placement
set figures [report_timing [stage_dir cts]/cts.timing]
lappend figures utilization_pct [format %.1f [utilization]]

finish_stage cts cts $figures all
