# ==============================================================================
#  mode_repair.tcl
#  Setup and hold repair of one mode after the tree
# ==============================================================================

# The calling stage sets mode, stage_in and stage_out. Each mode is repaired in
# a session of its own, since its constraints replace the others'.

source flow/libraries.tcl
source flow/region_groups.tcl
source flow/hold_delays.tcl

read_db $env(RESULTS)/$stage_in.odb
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# Setup repair takes out no buffers: in shift mode, at 40 ns, it took out
# 8,000 slew and hold buffers, and the functional mode then missed by 1.9 ns.
# repair_design is not run again here: after the tree it rebuilt the reset
# net as a chain of 144 buffers, 12.9 ns long.
estimate_parasitics -placement
repair_timing -setup -skip_size_down -skip_buffer_removal {*}$::repair_behind_tree -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 {*}$::repair_behind_tree
delay_hold_misses 0.1 3

join_standing_cells
join_region_groups
detailed_placement

write_db  $env(RESULTS)/$stage_out.odb
write_def $env(RESULTS)/$stage_out.def

estimate_parasitics -placement
set report_stage $stage_out
source flow/report_timing.tcl
