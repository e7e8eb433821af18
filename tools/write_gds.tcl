# ==============================================================================
#  write_gds.tcl
#  laypnr GDS of the final layout, standard cells only
# ==============================================================================

# Sourced by flow/6_final.tcl. The SRAM cells are written empty and filled by
# scripts/merge_gds.py, each from its own kit file: given the three SRAM files
# at once, write_gds joins their inner cells of the same name, and each SRAM
# then held the shapes of all three (191,705,360 shapes flat in the 512x32
# memory of the GDS of commit 91fdb44, against 2,616,882 in its file).
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2

write_gds -tech $platform/sg13g2.lyt \
    -allow_empty {RM_IHPSG13_1P_(512x32|256x32|256x16)_c2_bm_bist} \
    -cells [list $platform/gds/sg13g2_stdcell.gds] \
    $env(RESULTS)/final_cells.gds
