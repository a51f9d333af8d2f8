# Placed partition copy with its westmost data pin moved 6 um west of the
# middle of the north edge

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set westmost ""
foreach bterm [$block getBTerms] {
  if {![regexp {^(hist_|packed_|cutoff_)} [$bterm getName]]} {
    continue
  }
  if {$westmost eq "" || [[$bterm getBBox] xMin] < [[$westmost getBBox] xMin]} {
    set westmost $bterm
  }
}
if {$westmost eq ""} {
  error "floorplan_data_pin_west: no data pins in $::env(GOOD_DEF)"
}

# Between two control pins, so that only the side is wrong
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {$middle - 6 * $units}]
foreach pin [$westmost getBPins] {
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  set half [expr {[$shape getDX] / 2}]
  set y0 [$shape yMin]
  set y1 [$shape yMax]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer [expr {$x - $half}] $y0 [expr {$x + $half}] $y1
}
puts [format "floorplan_data_pin_west: %s moved to x = %.2f um" [$westmost getName] [expr {double($x) / $units}]]

write_def $::env(BAD_DEF)
