# ==============================================================================
#  synth.tcl
#  gatesyn synthesis of kingbird at the slow corner
# ==============================================================================

# gatesyn tools/synth.tcl OUT_DIR EQ_TAPS RTL_FILES..
# An EQ_TAPS of "default" keeps the RTL's own value.

lassign $argv out_dir eq_taps
set rtl_files [lrange $argv 2 end]

# Standard cells come from the flow platform, whose LEF and Liberty are the
# views that sign-off reads, and the SRAMs from the PDK.
set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The netlist is the same at any thread count, so a fixed count keeps the
# machine's share predictable.
set_thread_count 4

# ------------------------------------------------------------------------------
#  Libraries
# ------------------------------------------------------------------------------

# The standard cells come first because the first Liberty file sets the time
# unit, and the SRAM views follow.
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Without the technology LEF the wires come from the library's wire load
# model, which more than doubles the estimate on IHP.
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# Every flip-flop is later swapped for sg13g2_sdfrbpq_1, so synthesis maps
# registers to its functional twin alone. Clock gates come from the RTL, and
# latches, three-state cells and pads (should a pad library be read) are
# barred.
set_dont_use -quiet {
    sg13g2_IOPad*
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# ------------------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------------------

# Registers stay as written, each storing its own value, so that the
# register-level checks against the RTL pair every flip-flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimised across module borders, but every cell keeps the path of
# its unit in its name, so that layout can place each channel in its region.
set_keep_hierarchy -all -across

# Each bit of an unpacked array is named by its place in the whole array
# (history[80] for history[0][0][0] of a [2][3] array of 16 bits), the way
# the register-level check against the RTL reads the array.
if {$eq_taps eq "default"} {
    read_rtl -top kingbird -arrays registers {*}$rtl_files
} else {
    read_rtl -top kingbird -arrays registers -parameter EQ_TAPS=$eq_taps {*}$rtl_files
}
link_design kingbird

# instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

synthesize

file mkdir $out_dir
write_netlist -flat -paths $out_dir/1_synth.v
report_results
report_cell_usage
report_checks -path_count 20 -format end
report_checks -path_count 5
