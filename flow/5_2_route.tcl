# ==============================================================================
#  5_2_route.tcl
#  Detailed route
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Detailed routing is most of the run; it takes eight threads.
set_thread_count 8

set reports $env(RESULTS)/reports
file mkdir $reports

detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1

write_db  $env(RESULTS)/5_2_route.odb
write_def $env(RESULTS)/5_2_route.def
