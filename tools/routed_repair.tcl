# ==============================================================================
#  routed_repair.tcl
#  laypnr repair of the extracted routed design
# ==============================================================================

# Sourced by flow/5_3_repair.tcl with platform and reports set. Each round
# repairs, routes its changes, extracts again and is undone if it lost.
# Sign-off read the first routed layout 0.15 ns worse than this extraction,
# so setup is repaired with 0.2 ns in hand.
repair_routed_timing \
    -setup_margin 0.2 \
    -hold_margin  0.05 \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
    -route_args   [list -output_drc $reports/5_3_repair_drc.rpt]
