# Top settings with an outline one row taller than the placed one

source [file join [file dirname [info script]] ../../flow/settings/tcs_top.tcl]
set die_area {0 0 3184.65 1273.86}
set core_area $die_area
