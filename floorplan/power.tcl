# ==============================================================================
#  power.tcl
#  Power grid, SRAM straps and supply taps
# ==============================================================================

# Run after floorplan.tcl and the scan swap. Supply enters at six taps per rail
# on TopMetal1, three on each of the north and south edges at x = W/6, W/2 and
# 5W/6, with VDD centred 20 um west of each position and VSS 20 um east. A
# spine joins each north tap to the south tap below it, Metal5 straps carry
# the current east and west, and TopMetal1 straps bring it down to the rails.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set die        [$block getDieArea]
set core       [$block getCoreArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core_left  [expr {[$core xMin] / double($dbu)}]

# ------------------------------------------------------------------------------
#  Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
#  Core grid
# ------------------------------------------------------------------------------

set tap_pitch      [expr {$die_width / 3.0}]
set tap_first      [expr {$die_width / 6.0}]
set tap_offset     20.0
set spine_width    30.0
set strap_width    8.0
set strap_pitch    [expr {$tap_pitch / 4.0}]

# Strap offsets place the centre line of the first strap, from the core's
# lower left corner.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

# cell rails
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# East-west straps run along the middle of a row, between two rails, eight
# rows apart, with the VSS strap three rows above the VDD strap. A strap laid
# over a rail of its own net takes the place of that rail's stacked vias to
# the TopMetal1 straps, and then the rail is fed at a single via array in the
# middle of the core. Between the rails, every rail keeps its stacks at each
# TopMetal1 strap and spine.
set row_height   3.78
set metal5_width 2.4
set first_row    [lindex [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] 0]
set first_rail   [expr {([[$first_row getBBox] yMin] - [$core yMin]) / double($dbu)}]
set strap_row    [expr {$first_rail + $row_height / 2.0}]

add_pdn_stripe -grid core -layer Metal5 \
    -width   $metal5_width \
    -spacing [expr {3.0 * $row_height - $metal5_width}] \
    -pitch   [expr {8.0 * $row_height}] \
    -offset  $strap_row

# Spines at the tap positions, VDD west and VSS east, out to both die edges.
add_pdn_stripe -grid core -layer TopMetal1 -extend_to_boundary \
    -width   $spine_width \
    -spacing [expr {2.0 * $tap_offset - $spine_width}] \
    -pitch   $tap_pitch \
    -offset  [expr {$tap_first - $tap_offset - $core_left}]

# North-south straps in pairs laid like the spines, a quarter of the tap pitch
# apart and midway between them, so that none overlaps a spine. The pattern
# starts at the west edge of the core: begun beside the first spine, it left
# the westmost SRAMs without a VSS strap above them, and their VSS pins
# unconnected.
set strap_first [expr {fmod($tap_first + $strap_pitch / 2.0 - $tap_offset - $core_left, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal1 \
    -width   $strap_width \
    -spacing [expr {2.0 * $tap_offset - $strap_width}] \
    -pitch   $strap_pitch \
    -offset  $strap_first

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
#  SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supply pins run north-south on Metal4 (VDD! over the periphery,
# VDDARRAY! over the array, VSS! full height). Metal5 straps at a 20 um pitch
# cross both VDD regions of every macro in either orientation.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -starts_with POWER

add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# ------------------------------------------------------------------------------
#  Taps
# ------------------------------------------------------------------------------

# Each tap is a supply pin on the spine's end at the die edge.
set tap_depth 10.0

foreach {net shift} [list VDD [expr {-$tap_offset}] VSS $tap_offset] {
    set supply [$block findNet $net]
    set layer  [[ord::get_db_tech] findLayer TopMetal1]
    for {set tap 0} {$tap < 3} {incr tap} {
        set centre [expr {$tap_first + $tap * $tap_pitch + $shift}]
        foreach {edge y0 y1} [list south 0.0 $tap_depth north [expr {$die_height - $tap_depth}] $die_height] {
            set term [odb::dbBTerm_create $supply "${net}_${edge}_$tap"]
            $term setSigType [$supply getSigType]
            $term setIoType INOUT
            set pin [odb::dbBPin_create $term]
            $pin setPlacementStatus FIRM
            odb::dbBox_create $pin $layer \
                [expr {round(($centre - $spine_width / 2.0) * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round(($centre + $spine_width / 2.0) * $dbu)}] [expr {round($y1 * $dbu)}]
            puts [format "power: tap %-14s TopMetal1 %8.2f %8.2f" "${net}_${edge}_$tap" $centre [expr {($y0 + $y1) / 2.0}]]
        }
    }
}
