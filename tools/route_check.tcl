# ==============================================================================
#  route_check.tcl
#  laypnr check of the routed wiring
# ==============================================================================

# Sourced by flow/6_final.tcl with reports set.
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
