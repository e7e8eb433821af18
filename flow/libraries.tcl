# ==============================================================================
#  libraries.tcl
#  Views at two corners and wire values
# ==============================================================================

# Standard cells come from the flow platform, whose LEF and Liberty are the
# views that sign-off reads, and the SRAMs from the PDK.
set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# The SRAMs have no -40 C view, so their -55 C view stands in at the fast
# corner.
define_corners slow fast

read_liberty -corner slow $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro $macros {
    read_liberty -corner slow $srams/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $srams/lib/${macro}_fast_1p32V_m55C.lib
}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}

# wires
source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_thread_count 4

source tools/layout_options.tcl
