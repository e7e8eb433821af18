# ==============================================================================
#  5_3_repair.tcl
#  Timing repair on the extracted routed design
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set_thread_count 8

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set reports  $env(RESULTS)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Fill cells give their sites back to the new and resized cells, and are laid
# again after.
remove_fillers
source tools/routed_repair.tcl

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db  $env(RESULTS)/5_3_repair.odb
write_def $env(RESULTS)/5_3_repair.def
