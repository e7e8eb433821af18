# ==============================================================================
#  write_gds.tcl
#  laypnr GDS of the final layout
# ==============================================================================

# Sourced by flow/6_final.tcl. The SRAMs' bit-cell edge, corner and tap cells
# are empty in the kit's GDS, so they may have no layout.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds

write_gds -tech $platform/sg13g2.lyt \
    -allow_empty {RM_IHPSG13_1P_BITKIT_16x2_.*} \
    -cells [list $platform/gds/sg13g2_stdcell.gds \
                 $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                 $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.gds] \
    $env(RESULTS)/final.gds
