# ==============================================================================
#  5_1_global_route.tcl
#  Global route, antenna repair and fill
# ==============================================================================

source flow/libraries.tcl
source flow/region_groups.tcl

read_db $env(RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set reports $env(RESULTS)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
#  Global route
# ------------------------------------------------------------------------------

# Crowding Metal2 slows detailed routing on this kit; these cuts took under
# half the time of a flat one on designs of this size.
set_global_routing_layer_adjustment Metal2           0.65
set_global_routing_layer_adjustment Metal3           0.50
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $reports/5_1_congestion.rpt

# ------------------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------------------

repair_antennas sg13g2_antennanp -ratio_margin 30
join_standing_cells
join_region_groups
detailed_placement
check_antennas -report_file $reports/5_1_antennas.rpt

# ------------------------------------------------------------------------------
#  Fill
# ------------------------------------------------------------------------------

# Plain fill cells only, widest first: the kit's decap cells break Metal1
# spacing (M1.b), and the narrow ones alone made 370,000 instances.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db  $env(RESULTS)/5_1_global_route.odb
write_def $env(RESULTS)/5_1_global_route.def

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set report_stage 5_1_global_route
source flow/report_timing.tcl
