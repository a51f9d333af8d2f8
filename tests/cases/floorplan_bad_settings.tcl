# Partition settings with a utilization and a top layer off target

source [file join [file dirname [info script]] ../../flow/settings/tcs_partition.tcl]
set core_utilization 60.0
set signal_layers Metal2-TopMetal2
