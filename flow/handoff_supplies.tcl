# ==============================================================================
#  handoff_supplies.tcl
#  Supply terminals joined by rail, one pin a tap
# ==============================================================================

# The layout has a terminal for each tap (VDD_north_0 and so on). The chip
# sees one VDD and one VSS port, so each rail's terminals are joined into a
# terminal of the rail's name that keeps every tap as a pin of its own.

set block [ord::get_db_block]

foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set taps {}
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend taps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        odb::dbBTerm_destroy $term
    }

    set rail [odb::dbBTerm_create $net [$net getName]]
    $rail setSigType [$net getSigType]
    $rail setIoType INOUT
    $rail setSpecial
    foreach tap $taps {
        set pin [odb::dbBPin_create $rail]
        $pin setPlacementStatus FIRM
        odb::dbBox_create $pin {*}$tap
    }
    puts "handoff supplies: [$net getName] with [llength $taps] taps"
}
