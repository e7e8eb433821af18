# ==============================================================================
#  handoff_model.tcl
#  Liberty timing model of the routed block, one corner
# ==============================================================================

# HANDOFF_CORNER, HANDOFF_DEF, HANDOFF_SPEF, HANDOFF_SDC (the functional
# constraints without drivers, port delays, uncertainty or derates) and
# HANDOFF_LIB, the model written.

source flow/handoff_corner.tcl

read_layout_spef $env(HANDOFF_SPEF)
read_sdc  $env(HANDOFF_SDC)

write_timing_model -library_name kingbird_$handoff_corner_name -cell_name kingbird $env(HANDOFF_LIB)
puts "handoff model: $handoff_corner_name written to $env(HANDOFF_LIB)"
