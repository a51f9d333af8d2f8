# Layout picture from the placed DEF

source [file join [file dirname [info script]] common.tcl]

read_lef $cell_dir/lef/sg13g2_tech.lef
read_lef $cell_dir/lef/sg13g2_stdcell.lef
read_lef $sram_dir/lef/$sram_master.lef
if {$level eq "tcs_top"} {
  read_lef $::env(PARTITION_VIEWS)/$partition_master.lef
}
read_def $::env(PICTURE_DEF)

# The supply straps on the top metals would hide the cells.
save_image -width $picture_width \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/TopMetal2 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE)
