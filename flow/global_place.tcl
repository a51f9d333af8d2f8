# Global placement

source [file join [file dirname [info script]] common.tcl]

open_stage pdn
set_repair_dont_use

global_placement -timing_driven -density $place_density

# The detailed placer treats a partial blockage as a full one and emptied the
# partition's south end, so the blockages steer the global placement only.
if {$level eq "tcs_partition"} {
  foreach blockage [[block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}

# Slew, load and fanout repair first, so that the timing below is not that
# of unbuffered high-fanout nets.
estimate_parasitics -placement
repair_slew_and_load

estimate_parasitics -placement
set figures [report_timing [stage_dir place]/global.timing]
lappend figures utilization_pct [format %.1f [utilization]]

finish_stage place global $figures fixed
