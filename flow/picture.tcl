# ==============================================================================
# picture.tcl                   Picture of a placed layout
# ==============================================================================

source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $env(STAGE_DEF)

save_image -resolution 1.5 $env(STAGE_IMAGE)
