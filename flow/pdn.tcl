# Power grid

source [file join [file dirname [info script]] common.tcl]

open_stage scan

set_voltage_domain -power VDD -ground VSS

# Supply bars of a macro on one layer, as {net y0 y1} in microns
proc macro_bars {inst layer} {
  set bars {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach shape [$iterm getGeometries] {
      lassign $shape shape_layer rect
      if {[$shape_layer getName] eq $layer} {
        lappend bars [list $net [microns [$rect yMin]] [microns [$rect yMax]]]
      }
    }
  }
  return [lsort -unique $bars]
}

if {$level eq "tcs_partition"} {

  # Core grid
  # Metal1 rails join the TopMetal1 straps directly, which are the
  # partition's supply pins for the top's TopMetal2. Metal5 straps parallel
  # to the rails left bands of rails unjoined (PDN-0178), so Metal5 carries
  # supply only over the SRAMs and stays free for signals elsewhere.
  define_pdn_grid -name core -pins $top_strap_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}]
  # Two via columns under each 4 um strap are plenty for the partition's
  # current, and a full-width stack took about a third of the vertical
  # Metal2 and Metal4 tracks beneath every strap.
  add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns 2
  set column_width [microns [[[ord::get_db] findMaster $sram_master] getHeight]]
  if {$top_strap_pitch > $column_width / 2} {
    error "TopMetal1 straps at $top_strap_pitch um can miss an SRAM column"
  }

  # SRAM grids
  # Turned a quarter, the macros' Metal4 bars run east to west, so each gets
  # a Metal5 strap of its own width drawn exactly over it. The core grid's
  # TopMetal1 straps cross every column at least twice and join them.
  set index 0
  foreach inst [macros] {
    set grid sram_$index
    set box [$inst getBBox]
    set bottom [microns [$box yMin]]
    set height [microns [$box getDY]]
    set pattern [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [$inst getName]]
    define_pdn_grid -name $grid -macro -instances [list $pattern] -grid_over_boundary
    foreach bar [macro_bars $inst Metal4] {
      lassign $bar net y0 y1
      add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width [expr {$y1 - $y0}] \
        -offset [expr {$y0 - $bottom}] -pitch $height -number_of_straps 1
    }
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers [list Metal5 $top_strap_layer]
    incr index
  }

} else {

  # Core grid
  # TopMetal2 straps run across the whole die, over the partitions, and are
  # fed at their west and east ends. TopMetal1 straps in the strip, the
  # margins and the channels join the top's rails to them.
  define_pdn_grid -name core -pins $supply_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width -pitch $top_strap_pitch \
    -offset [expr {$top_strap_pitch / 2}]
  add_pdn_stripe -grid core -layer $supply_layer -width $supply_strap_width -pitch $supply_strap_pitch \
    -offset [expr {$supply_strap_pitch / 2}] -extend_to_boundary

  # One pair of TopMetal1 straps down every channel joins the strip's grid
  # and the south margin's to the TopMetal2 straps over the partitions,
  # which the straps at a pitch cannot reach there.
  set edges {}
  foreach inst [lsort -command {apply {{a b} {
    expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
  }}} [macros]] {
    lappend edges [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]
  }
  set edges [lrange $edges 1 end-1]
  set pair_width [expr {2 * $top_strap_width + $channel_strap_spacing}]
  foreach {x0 x1} $edges {
    if {$x1 - $x0 < $pair_width + 2 * $channel_strap_spacing} {
      error "the gap from $x0 to $x1 is too narrow for a pair of supply straps"
    }
    add_pdn_stripe -grid core -layer $top_strap_layer -width $top_strap_width \
      -spacing $channel_strap_spacing -pitch [expr {$x1 - $x0}] -number_of_straps 1 \
      -offset [expr {($x0 + $x1 - $pair_width) / 2}]
  }
  # Two via columns under each strap, as in the partition, so the stacks
  # leave the strip's routing tracks free.
  add_pdn_connect -grid core -layers [list Metal1 $top_strap_layer] -max_columns 2
  add_pdn_connect -grid core -layers [list $top_strap_layer $supply_layer]

  # Partitions
  # Their TopMetal1 straps are their supply pins, reached from TopMetal2.
  define_pdn_grid -name partitions -macro -cells $partition_master
  add_pdn_connect -grid partitions -layers [list $top_strap_layer $supply_layer]
}

pdngen

finish_stage pdn pdn [list utilization_pct [format %.1f [utilization]]] fixed
