# ==============================================================================
#  3_1_global_place.tcl
#  Timing-driven global placement
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/2_1_spares.odb
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The plan's 62% is taken over the core less macros and keep-outs; the
# placer's density counts the same area, with room left for the tree and
# repair cells.
set place_density 0.68

global_placement -timing_driven -density $place_density

write_db  $env(RESULTS)/3_1_global_place.odb
write_def $env(RESULTS)/3_1_global_place.def
