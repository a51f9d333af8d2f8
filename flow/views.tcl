# Abstract and timing views of the placed partition, one corner a session

source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set views_dir [file dirname $::env(SDC)]
set corner [expr {$view eq "lef" ? "slow" : $view}]

read_libraries $corner
read_db $layout_dir/place/place.odb

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$partition_master.lef
  exit
}

read_constraints
set_wire_values
estimate_parasitics -placement
write_timing_model -library_name ${partition_master}_$corner $views_dir/${partition_master}_$corner.lib
