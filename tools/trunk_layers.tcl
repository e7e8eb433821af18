# ==============================================================================
#  trunk_layers.tcl
#  laypnr layer range of the clock trunk nets
# ==============================================================================

# Sourced by flow/clock_trunk.tcl with trunk_nets set.
set_net_routing -layers Metal5-TopMetal1 [get_nets [lmap net $trunk_nets {$net getName}]]
