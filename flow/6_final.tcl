# ==============================================================================
#  6_final.tcl
#  Final DEF, netlist, GDS and extracted timing
# ==============================================================================

source flow/libraries.tcl

# The patched layout comes as a DEF, since the patches are written into it.
read_def $env(RESULTS)/5_4_patch.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set reports $env(RESULTS)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.rpt
source tools/route_check.tcl

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db      $env(RESULTS)/final.odb
write_def     $env(RESULTS)/final.def
write_verilog $env(RESULTS)/final.v

source tools/write_gds.tcl

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(RESULTS)/final.spef
read_spef  $env(RESULTS)/final.spef
set report_stage 6_final
source flow/report_timing.tcl
