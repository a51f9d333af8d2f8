# Floorplan of a netlist that grew by 400 flops on the fixed outline

set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $::env(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_def $::env(GOOD_DEF)
set block [ord::get_db_block]

# As scan flops they add 25,400 um2, which takes the compact core from 61.6 to
# 65.5%, above the band of 58 to 64%.
set flop [[ord::get_db] findMaster sg13g2_dfrbpq_1]
for {set index 0} {$index < 400} {incr index} {
  odb::dbInst_create $block $flop "grown_flop_$index"
}

write_def $::env(BAD_DEF)
