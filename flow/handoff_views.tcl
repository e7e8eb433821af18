# ==============================================================================
#  handoff_views.tcl
#  Abstract LEF and netlists of the final layout
# ==============================================================================

# HANDOFF_RAILS_DEF is the final layout with one supply terminal a rail, and
# HANDOFF the output folder.

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(HANDOFF_RAILS_DEF)

# Every routing layer the block uses is covered whole, from Metal1 to
# TopMetal1. TopMetal2 carries nothing of the block's and stays free.
write_abstract_lef -bloat_occupied_layers $env(HANDOFF)/kingbird.lef

write_verilog $env(HANDOFF)/kingbird.v
write_verilog -include_pwr_gnd $env(HANDOFF)/kingbird_pg.v
