# ==============================================================================
#  6_final.tcl
#  Final DEF, netlist, GDS and extracted timing
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/5_3_repair.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set reports $env(RESULTS)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.rpt
detailed_route -check_only -output_drc $reports/6_final_drc.rpt

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db      $env(RESULTS)/final.odb
write_def     $env(RESULTS)/final.def
write_verilog $env(RESULTS)/final.v

# The SRAMs' bit-cell edge, corner and tap cells are empty in the kit's GDS.
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams    $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds
write_gds -tech $platform/sg13g2.lyt \
    -allow_empty {RM_IHPSG13_1P_BITKIT_16x2_.*} \
    -cells [list $platform/gds/sg13g2_stdcell.gds \
                 $srams/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
                 $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
                 $srams/RM_IHPSG13_1P_256x16_c2_bm_bist.gds] \
    $env(RESULTS)/final.gds

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set report_stage 6_final
source flow/report_timing.tcl
