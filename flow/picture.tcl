# ==============================================================================
#  picture.tcl
#  Picture of the routed layout
# ==============================================================================

# Run in OpenROAD, which draws. The caller names the DEF and the picture.
set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

set width [expr {[info exists env(PICTURE_WIDTH)] ? $env(PICTURE_WIDTH) : 900}]
save_image -width $width $env(PICTURE)
