# ==============================================================================
#  handoff_sdc_check.tcl
#  Reads one hand-off SDC on the final netlist
# ==============================================================================

# HANDOFF_NETLIST and HANDOFF_SDC name the views. Runs in OpenSTA, one corner.

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $env(HANDOFF_NETLIST)
link_design kingbird

puts "sdc check: reading $env(HANDOFF_SDC)"
read_sdc $env(HANDOFF_SDC)
puts "sdc check: read"

# ------------------------------------------------------------------------------
#  Constraint coverage
# ------------------------------------------------------------------------------

check_setup -verbose
puts "sdc check: setup done"
