# Scan flops: every flop becomes its scan twin

source [file join [file dirname [info script]] common.tcl]

open_stage floorplan

set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# Until the chains are stitched, each flop's scan input takes its own
# output, so that no tie cells are needed and the function is unchanged
# while scan_en is low.
set swapped 0
foreach inst [[block] getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $twin] $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  if {[dict exists $nets Q]} {
    set output [dict get $nets Q]
  } else {
    set output [odb::dbNet_create [block] "${name}_scan_q"]
    [$inst findITerm Q] connect $output
  }
  [$inst findITerm SCD] connect $output
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect

set plain 0
foreach inst [[block] getInsts] {
  if {[scan_twin [[$inst getMaster] getName]] ne ""} {
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops are left without scan"
}

finish_stage scan scan [list scan_flops $swapped utilization_pct [format %.1f [utilization]]] none
