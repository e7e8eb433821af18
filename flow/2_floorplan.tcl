# ==============================================================================
#  2_floorplan.tcl
#  Floorplan, scan swap and power grid
# ==============================================================================

source flow/libraries.tcl

read_verilog $env(RESULTS)/1_synth.v
link_design kingbird
read_sdc constraints/func.sdc

# The clock gates, test clock muxes, scan input and output gates and the
# scan-enable gate of the falling-edge registers are kit cells that the RTL
# places. Repair must neither resize nor rebuild them, and stitching wires
# the scan gates later.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
set_dont_touch [get_cells -hierarchical {*u_hclk_mux* *u_tck_mux* *u_scan_out_gate* *u_scan_in_gate* u_scan_en_fall_gate}]

source floorplan/floorplan.tcl
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
source flow/scan_swap.tcl
source floorplan/power.tcl

write_db  $env(RESULTS)/2_floorplan.odb
write_def $env(RESULTS)/2_floorplan.def
