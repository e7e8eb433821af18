# ==============================================================================
#  7_2_eco_route.tcl
#  Engineering-change nets routed with every other net held
# ==============================================================================

# A scratch session from the edited DEF. Every net but those listed in
# 7_1_eco_nets.txt becomes a special net, and those near the change keep
# their wires as special wires, so the router sees them as fixed shapes and
# can neither move nor rip them up. The listed nets are routed on Metal2 to
# Metal4 only, which leaves Metal5, TopVia1 and TopMetal1 as released. The
# DEF written here is read only for the wiring of the listed nets.
source flow/libraries.tcl

read_def $env(RESULTS)/7_1_eco.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set in [open $env(RESULTS)/7_1_eco_nets.txt]
set eco_nets [dict create]
foreach name [split [string trim [read $in]] \n] {
    dict set eco_nets $name 1
}
close $in

# ------------------------------------------------------------------------------
#  Region of the change
# ------------------------------------------------------------------------------

# The pins of the listed nets, widened by 150 um: wires further out cannot
# meet a route of the change and are dropped from this session.
set margin [expr {150 * $dbu}]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
dict for {name unused} $eco_nets {
    foreach iterm [[$block findNet $name] getITerms] {
        set box [[$iterm getInst] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
}
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts "eco route: change region [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] um"

# ------------------------------------------------------------------------------
#  Held nets
# ------------------------------------------------------------------------------

set iterator [odb::new_dbWireShapeItr]
set shape    [odb::new_dbShape]
set held     {}
set shapes   0

# Wires of a net as special wires of the same net
proc hold_wires {net} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $::iterator [$net getWire]
    while {[odb::dbWireShapeItr_next $::iterator $::shape]} {
        if {[odb::dbShape_isVia $::shape]} {
            lassign [odb::dbShape_getViaXY $::shape] x y
            set via [odb::dbShape_getTechVia $::shape]
            if {$via eq "NULL"} {
                set via [odb::dbShape_getVia $::shape]
            }
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            set rect [odb::dbShape_getBox $::shape]
            odb::dbSBox_create $special [odb::dbShape_getTechLayer $::shape] \
                [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
        }
        incr ::shapes
    }
    odb::dbWire_destroy [$net getWire]
    return $special
}

# Names read from a DEF keep its escapes, and the list has none.
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $eco_nets [string map {\\ ""} [$net getName]]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
            lappend held [hold_wires $net]
        } else {
            odb::dbWire_destroy $wire
        }
    }
    $net setSpecial
}
puts "eco route: [llength $held] nets held as $shapes special shapes"

# ------------------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set reports $env(RESULTS)/reports
file mkdir $reports

detailed_route -output_drc $reports/7_2_eco_route_drc.rpt -verbose 1

set unrouted {}
dict for {name unused} $eco_nets {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "eco route: [llength $unrouted] nets left unrouted: $unrouted"
}

# The held wires go before the DEF is written: they are not read from it,
# and router patches with odd sides cannot be written as special wires.
foreach special $held {
    odb::dbSWire_destroy $special
}

write_def $env(RESULTS)/7_2_eco_route.def
