# -----------------------------------------------------------------------------
# layout_image.tcl  Picture of a layout from its DEF
# -----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {1P_256x32 1P_256x64 1P_512x32 2P_512x32} {
    read_lef $sram_lef/RM_IHPSG13_${sram}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)

save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
