# Clock tree and its repair, in both modes at the slow and fast corners

source [file join [file dirname [info script]] common.tcl]

# Both corners, functional mode until the tree is built
read_mode_libraries
read_db $layout_dir/place/place.odb
read_mode func
set_wire_values
set_repair_dont_use

# Port buffers
# The placement left ports wired straight to registers. Each port that
# switches gets a buffer, and scan_en and scan_mode, which the modes hold by
# case analysis, get their fanout repaired like any other net.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_slew_and_load
detailed_placement

# Tree
# The tree is bounded in skew, because the builder otherwise spends skew on
# setup and the SRAMs' clocks must not come later than the read registers'.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew \
  -max_slew $cts_max_slew -apply_ndr none
# SRAM clock branches
# The builder clusters the SRAMs' clock pins with registers far off, so a
# macro's clock came about 0.2 ns after its read register's, and the SRAM read
# kept the smallest margin of the block. Each macro gets a branch of its own,
# one buffer from the last node that it shares with its read register, so the
# shared path keeps its pessimism credit.
proc clock_path {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets [$net getName]
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      foreach input {A CLK} {
        set pin [[$driver getInst] findITerm $input]
        if {$pin ne "NULL"} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
  return $nets
}

# The register that a macro's first read bit reaches through repeaters
proc read_register {macro} {
  set net [[$macro findITerm {A_DOUT[0]}] getNet]
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$inst findITerm CLK] ne "NULL"} {
        return $inst
      }
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output {X Y} {
          set pin [$inst findITerm $output]
          if {$pin ne "NULL"} {
            set next [$pin getNet]
          }
        }
      }
    }
    set net $next
  }
  error "no read register behind [$macro getName]"
}

proc drop_idle_clock_buffers {} {
  set dropped 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [[block] getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr dropped
        set found 1
      }
    }
  }
  return $dropped
}

set sram_clock_figures {}
if {$sram_clock_buffer ne ""} {
  set index 0
  foreach inst [macros] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set clock_pin [$inst findITerm A_CLK]
    set register_path [clock_path [[read_register $inst] findITerm CLK]]
    set shared ""
    foreach net [clock_path $clock_pin] {
      if {$net in $register_path} {
        set shared [[block] findNet $net]
        break
      }
    }
    if {$shared eq ""} {
      error "the clock of [$inst getName] shares no node with its read register"
    }

    set branch [odb::dbNet_create [block] sram_clock_$index]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    [$buffer findITerm A] connect $shared
    [$buffer findITerm X] connect $branch
    $clock_pin disconnect
    $clock_pin connect $branch
    foreach driver [$shared getITerms] {
      if {[$driver isOutputSignal]} {
        $buffer setLocation {*}[[$driver getInst] getLocation]
      }
    }
    $buffer setPlacementStatus PLACED
    lappend sram_clock_figures sram_clock_shared_$index [$shared getName]
    incr index
  }
  lappend sram_clock_figures sram_clock_dropped_buffers [drop_idle_clock_buffers]
  global_connect
}

foreach clock_net $cts_buffer_nets {
  insert_buffer -net $clock_net -buffer_cell $cts_small_buffer \
    -buffer_name ${clock_net}_root -net_name ${clock_net}_root
}
detailed_placement

# Spare flops are held from here on, like the other spares since their stage.
# A dont_touch flop stops the tree builder, so they stay free until now.
set spare_flops 0
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}

# Port budgets now count from the tree's mean arrival. Scan shift joins here.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
report_clock_skew -digits 3 > [stage_dir cts]/skew.rpt
report_clock_latency -digits 3 >> [stage_dir cts]/skew.rpt

# Repair
# Hold is repaired with a margin at both corners and in both modes, because
# the SRAMs' data and address pins need up to 1 ns of hold, and a thin margin
# here was lost after extraction. Scan shift paths run from flop to flop
# with no logic between, so they are the likeliest to miss.
repair_slew_and_load
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
set before [scene_slacks _before]
set hold_buffers [repair_hold]
detailed_placement
check_placement

estimate_parasitics -placement
set figures [report_timing [stage_dir cts]/cts.timing]
lappend figures {*}$sram_clock_figures hold_buffers $hold_buffers utilization_pct [format %.1f [utilization]] \
  {*}$before {*}[scene_slacks]

finish_stage cts cts $figures all
