# ==============================================================================
#  handoff_block_arcs.tcl
#  Port timing of the routed block, one corner
# ==============================================================================

# HANDOFF_CORNER, HANDOFF_DEF, HANDOFF_SPEF, HANDOFF_SDC (the model's
# constraints) and HANDOFF_ARCS_OUT.

source flow/handoff_corner.tcl

read_layout_spef $env(HANDOFF_SPEF)
read_sdc  $env(HANDOFF_SDC)

source flow/handoff_arcs.tcl
