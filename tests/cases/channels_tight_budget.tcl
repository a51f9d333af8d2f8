# Partition settings with an ECO utilization budget below the floorplan's own
# start figure, so that every layout of the release exceeds it

source [file join [file dirname [info script]] ../../flow/settings/tcs_partition.tcl]
set eco_utilization_budget 55.0
