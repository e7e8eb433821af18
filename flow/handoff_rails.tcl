# ==============================================================================
#  handoff_rails.tcl
#  Final DEF with one supply terminal a rail
# ==============================================================================

# HANDOFF_DEF is the final layout and HANDOFF_RAILS_DEF the copy written. The
# netlist and timing views are written from the copy, so that each names
# the supplies VDD and VSS.

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(HANDOFF_DEF)

source flow/handoff_supplies.tcl

write_def $env(HANDOFF_RAILS_DEF)
