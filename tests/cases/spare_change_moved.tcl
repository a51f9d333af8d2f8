# Copy of the changed top with spare_c05_inv_2 moved one row up, as a
# change that moved a cell would leave it

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $::env(PARTITION_VIEWS)/tcs_partition.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

set spare [$block findInst spare_c05_inv_2]
if {$spare eq "NULL"} {
  error "spare_change_moved: no spare_c05_inv_2 in $::env(GOOD_DEF)"
}
# A fixed cell refuses a new origin, so it is freed for the move.
set status [$spare getPlacementStatus]
$spare setPlacementStatus PLACED
lassign [$spare getLocation] x y
$spare setLocation $x [expr {$y + [[$spare getMaster] getHeight]}]
$spare setPlacementStatus $status
puts "spare_change_moved: spare_c05_inv_2 moved one row up"

write_def $::env(BAD_DEF)
