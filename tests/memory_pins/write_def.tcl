# ==============================================================================
#  write_def.tcl
#  Unplaced DEF of a test netlist
# ==============================================================================

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
read_lef $srams/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_liberty $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $srams/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_typ_1p20V_25C.lib

read_verilog $env(TEST_NETLIST)
link_design memory_pins
write_def $env(TEST_DEF)
