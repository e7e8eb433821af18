# ==============================================================================
#  3_place.tcl
#  Electrical and timing repair, detailed placement
# ==============================================================================

source flow/libraries.tcl
source flow/region_groups.tcl

read_db $env(RESULTS)/3_2_scan.odb
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# The channel and port-band regions have done their work once the cells are
# placed globally. Kept closed, they pushed the buffers of every later repair
# out to the free east strip, up to 2 mm from their loads, which overflowed
# global routing; without them each new cell is legalized beside its net.
lift_regions

# ------------------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------------------

# Case analysis holds test_mode, scan_en and the BIST enable constant in
# every mode, and repair takes a constant net as needing nothing: it left the
# scan ports without port buffers, the first scan flip-flops behind 320 fF,
# and the SRAMs' A_BIST_EN pins on inverters 1.8 mm away with 1.7 ns edges.
# Ports are buffered and nets repaired with the cases lifted.
set bist_enable_pin [get_pins -of_objects [get_cells -hierarchical -filter "full_name =~ u_regs*bist_enable*" *] \
                         -filter "direction == output"]
set case_pins [list [get_ports test_mode] [get_ports scan_en] $bist_enable_pin]
foreach pin $case_pins {
    unset_case_analysis $pin
}

# Every port meets the logic through a buffer of its own. The kit cells that
# the RTL places on the scan ports and scan_en are dont_touch, which kept
# their ports unbuffered, so they are released while the buffers go in.
set port_cells [concat [get_cells -hierarchical {*u_scan_in_gate* *u_scan_out_gate* u_scan_en_fall_gate}] \
                       [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]]
unset_dont_touch $port_cells
buffer_ports -inputs -outputs
set_dont_touch $port_cells

estimate_parasitics -placement

# scan_en and the resets reach every flip-flop, so they get buffer trees here.
# The slow library allows slews of several nanoseconds, and repair left wide
# nets such as the MBIST pattern and the tap-save enable on single buf_1
# chains with 2 to 3 ns edges, 1.1 to 1.2 ns short of the period. A layout
# limit of 0.75 ns with 20% margin makes repair build proper trees; the
# sign-off constraints keep the library's limits.
#
# Constant nets go first. Global placement buffered the tie-high net of the
# reset pins of all registers without reset, and a tree left on it gave 295
# reset pins edges of up to 4 ns at the slow corner in release 1.2. Its
# buffers give way to tie cells, and each tie cell is then given few loads.
source flow/tie_buffers.tcl
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
set_max_transition 0.75 [current_design]
repair_design -slew_margin 20 -cap_margin 20
foreach pin $case_pins {
    set_case_analysis 0 $pin
}

join_region_groups
detailed_placement

# ------------------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------------------

# Both corners are loaded, so setup is repaired against the slow corner.
# Hold waits for the clock tree, since clocks are still ideal here. Cells are
# not sized down: a repair that sized 13,000 cells down ended, timed in full,
# at -9.8 ns and was taken back whole.
# A margin of 0.1 ns and repair over the whole negative total, not only the
# worst path, leave room for the clock tree and routing.
estimate_parasitics -placement
repair_timing -setup -skip_size_down -repair_tns 100 -setup_margin 0.1

join_region_groups
detailed_placement
optimize_mirroring
check_placement -verbose

write_db  $env(RESULTS)/3_place.odb
write_def $env(RESULTS)/3_place.def

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 3_place
source flow/report_timing.tcl
