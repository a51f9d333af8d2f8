# Placed partition copy with the westmost control pin moved to x = 255 um,
# over column C's halo

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set die [$block getDieArea]
set westmost ""
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$bterm getSigType] ne "SIGNAL" || [$box yMax] < [$die yMax] ||
      [regexp {^(hist_|packed_|cutoff_)} [$bterm getName]]} {
    continue
  }
  if {$westmost eq "" || [$box xMin] < [[$westmost getBBox] xMin]} {
    set westmost $bterm
  }
}
if {$westmost eq ""} {
  error "floorplan_pin_over_halo: no control pins on the north edge of $::env(GOOD_DEF)"
}

set x [expr {255 * $units}]
foreach pin [$westmost getBPins] {
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set half [expr {[$shape getDX] / 2}]
  set y0 [$shape yMin]
  set y1 [$shape yMax]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
}
puts "floorplan_pin_over_halo: [$westmost getName] moved to x = 255.00 um"

write_def $::env(BAD_DEF)
