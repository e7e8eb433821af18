# ==============================================================================
#  7_4_eco_final.tcl
#  Final DEF, netlist, GDS and extracted timing of the change
# ==============================================================================

source flow/libraries.tcl

# The spliced layout comes as a DEF, since the change's wires are written
# into it.
read_def $env(RESULTS)/7_3_eco_splice.def
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set reports $env(RESULTS)/reports
file mkdir $reports

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

check_placement -verbose
check_antennas -report_file $reports/6_final_antennas.rpt
source tools/route_check.tcl

# ------------------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------------------

write_db      $env(RESULTS)/final.odb
write_def     $env(RESULTS)/final.def
write_verilog $env(RESULTS)/final.v

source tools/write_gds.tcl

# ------------------------------------------------------------------------------
#  Extracted timing
# ------------------------------------------------------------------------------

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $env(RESULTS)/final.spef
read_spef  $env(RESULTS)/final.spef
set report_stage 7_4_eco_final
source flow/report_timing.tcl

# ------------------------------------------------------------------------------
#  Endpoints of the change
# ------------------------------------------------------------------------------

# Slow-corner setup and fast-corner hold at every flip-flop input that a net
# of the change reaches.
set in [open $env(RESULTS)/7_1_eco_nets.txt]
set endpoints {}
foreach name [split [string trim [read $in]] \n] {
    foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential] && [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SCD}} {
            lappend endpoints [get_pins [$iterm getName /]]
        }
    }
}
close $in
set setup [find_timing_paths -to $endpoints -path_delay max -corner slow -group_path_count 1]
set hold  [find_timing_paths -to $endpoints -path_delay min -corner fast -group_path_count 1]
puts [format "eco endpoints: %d flip-flop inputs" [llength $endpoints]]
puts [format "eco endpoints: worst setup %.3f ns at %s" [get_property $setup slack] [get_full_name [get_property $setup endpoint]]]
puts [format "eco endpoints: worst hold  %.3f ns at %s" [get_property $hold slack] [get_full_name [get_property $hold endpoint]]]

# limits of slew, capacitance and fanout on the whole layout
report_check_types -max_slew -max_capacitance -max_fanout -violators
