# Repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

open_stage place stitch
set_repair_dont_use

estimate_parasitics -placement
repair_slew_and_load
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
detailed_placement
check_placement

estimate_parasitics -placement
set figures [report_timing [stage_dir place]/place.timing]
lappend figures utilization_pct [format %.1f [utilization]]

finish_stage place place $figures all
