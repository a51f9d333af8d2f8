# Spoils a placed partition for the floorplan check's own test

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# Column B turned to face the logic, like C
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend columns [list [[$inst getBBox] xMin] $inst]
  }
}
set column_b [lindex [lsort -integer -index 0 $columns] 1 1]
set box [$column_b getBBox]
$column_b setPlacementStatus PLACED
$column_b setOrient R90
$column_b setLocation [$box xMin] [$box yMin]

# A cell in column A's halo
set column_a [lindex [lsort -integer -index 0 $columns] 0 1]
set box [$column_a getBBox]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $inst setLocation [expr {[$box xMax] + 200}] [expr {[$box yMin] + 37800}]
    break
  }
}

# A link pin moved to the north edge
set die [$block getDieArea]
foreach pin [[$block findBTerm "link_data\[0\]"] getBPins] {
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set x [$shape xMin]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer $x [expr {[$die yMax] - 720}] [expr {$x + 200}] [$die yMax]
}

# Chain 1 cut after its first flop
foreach iterm [[[$block findBTerm "scan_in\[1\]"] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set flop [$iterm getInst]
  }
}
foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set second [$iterm getInst]
  }
}
set scan_data [$second findITerm SCD]
$scan_data disconnect
$scan_data connect [[$second findITerm Q] getNet]

write_def $::env(BAD_DEF)
