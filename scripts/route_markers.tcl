# ==============================================================================
#  route_markers.tcl
#  Lists the nets under OpenROAD's rule-check markers on a routed DEF
# ==============================================================================

# Run by OpenROAD (openroad -no_init -exit) with MARKERS_DEF, the routed DEF,
# and MARKERS_OUT, a stem for two files: STEM.rpt, the checker's report, and
# STEM.nets, the nets that its markers name, one a line, as the DEF names
# them. It locates nets for an engineering change; it judges nothing, and
# sign-off's routing check stays the verdict. MARKERS_GCELL and
# MARKERS_THREADS optionally set the gcell size (um) and the thread count
# (8). A missing file or a failed read stops it with an error.

foreach name {MARKERS_DEF MARKERS_OUT} {
    if {![info exists env($name)]} { error "$name is not set" }
}
set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(MARKERS_DEF)

# Pinned, so that runs repeat.
set_thread_count [expr {[info exists env(MARKERS_THREADS)] ? $env(MARKERS_THREADS) : 8}]

set block [ord::get_db_block]
set die   [$block getDieArea]

# The checker's markers depend on its gcell grid, so MARKERS_GCELL (um) can
# set a grid of square gcells in place of the DEF's.
if {[info exists env(MARKERS_GCELL)] && $env(MARKERS_GCELL) ne ""} {
    set step [expr {round($env(MARKERS_GCELL) * [$block getDbUnitsPerMicron])}]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { set grid [odb::dbGCellGrid_create $block] }
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}
drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    -output_file $env(MARKERS_OUT).rpt -marker_name route_markers
set count [[$block findMarkerCategory route_markers] getMarkerCount]

# Each marker's sources follow "srcs:"; nets keep the DEF's escapes.
set nets {}
set in [open $env(MARKERS_OUT).rpt]
while {[gets $in line] >= 0} {
    if {[regexp {srcs:(.*)} $line -> sources]} {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[string match net:* $source]} { dict set nets [string range $source 4 end] 1 }
        }
    }
}
close $in
set out [open $env(MARKERS_OUT).nets w]
foreach net [lsort [dict keys $nets]] {
    if {[$block findNet $net] eq "NULL"} { error "marker net $net is not in the design" }
    puts $out $net
}
close $out
puts "ROUTE_MARKERS $count markers on [dict size $nets] nets"
