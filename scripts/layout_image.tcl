# ==============================================================================
#  layout_image.tcl
#  Placement density picture of a layout DEF
# ==============================================================================

# DEF=... PNG=... openroad -no_init -exit scripts/layout_image.tcl

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(DEF)

# The supply mesh covers the whole core, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

save_image -resolution 7.0 \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $env(PNG)
