# Partition settings with a utilization, a top layer and an outline off target

source [file join [file dirname [info script]] ../../flow/settings/tcs_partition.tcl]
set core_utilization 60.0
set signal_layers Metal2-TopMetal2

# Outline of the first synthesized netlist, before the freeze
set die_area {0 0 764.64 1035.72}
set core_area {4.80 7.56 759.84 1028.16}
