# ==============================================================================
#  handoff_model_arcs.tcl
#  Port timing of the block's Liberty model
# ==============================================================================

# Runs in OpenSTA. HANDOFF_LIB is the model, HANDOFF_WRAPPER a netlist with
# one instance of it, HANDOFF_SDC the model's constraints on the block's
# ports and HANDOFF_ARCS_OUT the result.

puts "model arcs: reading $env(HANDOFF_LIB)"
read_liberty $env(HANDOFF_LIB)
puts "model arcs: read"

read_verilog $env(HANDOFF_WRAPPER)
link_design kingbird_top
read_sdc $env(HANDOFF_SDC)

source flow/handoff_arcs.tcl
