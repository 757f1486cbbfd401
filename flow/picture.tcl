# ==============================================================================
# picture.tcl                   Picture of a placed or routed layout
# ==============================================================================

source flow/settings.tcl

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
}
read_def $env(STAGE_DEF)

# Microns a pixel
set resolution 1.5
if {[info exists env(STAGE_RESOLUTION)]} {
    set resolution $env(STAGE_RESOLUTION)
}
save_image -resolution $resolution $env(STAGE_IMAGE)
