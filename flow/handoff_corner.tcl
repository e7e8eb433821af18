# ==============================================================================
#  handoff_corner.tcl
#  Views of one timing corner for the hand-off sessions
# ==============================================================================

# HANDOFF_CORNER is slow, typ or fast. One corner a session: with several
# loaded, a written timing model takes the slow delays at every corner.

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# The SRAMs have no -40 C view, so their -55 C view stands in at the fast
# corner.
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_125C}
    typ  {typ_1p20V_25C   typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set handoff_corner $env(HANDOFF_CORNER)
lassign [dict get $corner_views $handoff_corner] cell_view sram_view
set handoff_corner_name $cell_view

read_liberty $cells/lib/sg13g2_stdcell_$cell_view.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_$sram_view.lib
}

if {[info exists env(HANDOFF_DEF)]} {
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $srams/lef/$macro.lef
    }
    read_def $env(HANDOFF_DEF)
}

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

# A SPEF of another layout reads with warnings only and leaves most drivers
# without parasitics, so the session stops instead. Only drivers of nets
# without loads (the spare cells' outputs) may stay unannotated.
proc read_layout_spef {spef} {
    read_spef $spef
    with_output_to_variable report [list report_parasitic_annotation -report_unannotated]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially} $report -> unannotated listing partial]} {
        error "handoff parasitics: no annotation report for $spef"
    }
    set loaded {}
    foreach name [split [string trim $listing] "\n"] {
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [string trim $name]]]
        set net [get_nets -quiet -of_objects $pin]
        if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            lappend loaded [string trim $name]
        }
    }
    if {$partial || [llength $loaded]} {
        error "handoff parasitics: $spef leaves [llength $loaded] loaded drivers unannotated and $partial partially annotated, on [lindex $loaded 0]"
    }
    puts "handoff parasitics: $spef read, $unannotated drivers without loads unannotated"
}
