# Partition settings with a utilization, a top layer and an outline off target

source [file join [file dirname [info script]] ../../flow/settings/tcs_partition.tcl]
set core_utilization 66.0
set signal_layers Metal2-TopMetal2

# Release 1.4's outline
set die_area {0 0 749.28 1016.82}
set core_area {4.80 7.56 744.48 1009.26}
