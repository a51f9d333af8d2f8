# Partition settings with release 1.4's utilization target and band on the
# compact outline

source [file join [file dirname [info script]] ../../flow/settings/tcs_partition.tcl]
set core_utilization 52.0
set utilization_band {50.0 54.0}
