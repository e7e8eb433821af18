# ==============================================================================
#  write_netlist.tcl
#  Verilog netlist written from a layout DEF
# ==============================================================================

# NETLIST_DEF names the DEF and NETLIST_OUT the Verilog file.

set cells  $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

read_def      $env(NETLIST_DEF)
write_verilog $env(NETLIST_OUT)
