# ==============================================================================
#  2_1_spares.tcl
#  Spare cell groups for metal-only changes
# ==============================================================================

source flow/libraries.tcl

read_db $env(RESULTS)/2_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# ------------------------------------------------------------------------------
#  Group contents
# ------------------------------------------------------------------------------

# A group is two rows: the flip-flops and tie cells in the lower one, the
# gates in the upper one. Every input is tied low, the flip-flops' clock and
# reset too, and every output is left open. A tie cell drives at most eight
# inputs, the library's fanout limit.
set group_rows {
    {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_tielo sg13g2_tielo sg13g2_tielo
     sg13g2_tielo sg13g2_tielo sg13g2_tielo}
    {sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2
     sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nand2_2 sg13g2_nand2_2
     sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_nor2_2 sg13g2_nor2_2
     sg13g2_mux2_2 sg13g2_mux2_2}
}
set tie_fanout 8
set group_cells [llength [concat {*}$group_rows]]

# The share of the design's cells that the spares make up
set spare_share 0.01

set row_width 0.0
foreach row $group_rows {
    set width 0.0
    foreach master_name $row {
        set width [expr {$width + [microns [[[ord::get_db] findMaster $master_name] getWidth]]}]
    }
    set row_width [expr {max($row_width, $width)}]
}

# ------------------------------------------------------------------------------
#  Areas
# ------------------------------------------------------------------------------

# Spares of a channel stand in its region and join its group; those of the
# shared units stand in the core outside every region. SRAM port bands,
# macros and every blockage are left free.
set channel_boxes [dict create]
set band_boxes    {}
foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {
        list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
    }]
    if {[$region getName] in {u_ch0 u_ch1}} {
        dict set channel_boxes [$region getName] $boxes
    } else {
        lappend band_boxes {*}$boxes
    }
}
if {[dict size $channel_boxes] != 2} {
    error "spares: the floorplan has [dict size $channel_boxes] channel regions, not 2"
}

set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set obstacles [concat $obstacles $band_boxes]

proc contains {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 >= $bx0 && $y0 >= $by0 && $x1 <= $bx1 && $y1 <= $by1}]
}

proc overlaps {box x0 y0 x1 y1} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1}]
}

# Area of a rectangle: the channel whose region holds it whole, "shared"
# outside every region, or "" where it is blocked or crosses a border.
proc area_of {x0 y0 x1 y1} {
    foreach box $::obstacles {
        if {[overlaps $box $x0 $y0 $x1 $y1]} {
            return ""
        }
    }
    dict for {channel boxes} $::channel_boxes {
        foreach box $boxes {
            if {[contains $box $x0 $y0 $x1 $y1]} {
                return $channel
            }
            if {[overlaps $box $x0 $y0 $x1 $y1]} {
                return ""
            }
        }
    }
    return shared
}

# ------------------------------------------------------------------------------
#  Group pitch
# ------------------------------------------------------------------------------

# The groups lie on a square lattice whose pitch gives the planned share of
# cells over the free area, sampled on a 10 um grid.
set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

set sample 10.0
set free   0
for {set y $core_bottom} {$y + $sample <= $core_top} {set y [expr {$y + $sample}]} {
    for {set x $core_left} {$x + $sample <= $core_right} {set x [expr {$x + $sample}]} {
        if {[area_of $x $y [expr {$x + $sample}] [expr {$y + $sample}]] ne ""} {
            incr free
        }
    }
}
set free_area [expr {$free * $sample * $sample}]

set design_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr design_cells
    }
}
set planned_groups [expr {max(1, round($design_cells * $spare_share / $group_cells))}]
set pitch [expr {sqrt($free_area / $planned_groups)}]
puts [format "spares: %d cells, %.0f um2 free, %d groups of %d cells planned, pitch %.1f um" \
          $design_cells $free_area $planned_groups $group_cells $pitch]

# ------------------------------------------------------------------------------
#  Rows
# ------------------------------------------------------------------------------

# Macros cut the rows into segments, so a row is a height with its segments.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set segments   [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [microns [$box yMin]] \
        [list [microns [$box xMin]] [microns [$box xMax]] [microns [[$row getSite] getWidth]] [$row getOrient]]
}
set row_heights [lsort -real [dict keys $segments]]

# The segment of the row at height y that holds x0 to x1, or ""
proc segment_at {y x0 x1} {
    foreach key [dict keys $::segments] {
        if {abs($key - $y) < 0.001} {
            foreach segment [dict get $::segments $key] {
                if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} {
                    return $segment
                }
            }
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

# Each lattice point takes a group in the rows around it, moved along the row
# in steps of a tenth of the pitch, then two rows up or down, until it lies
# whole in one area and clear of every obstacle and earlier group.
set placed_boxes {}
set groups       {}
set group_height [expr {[llength $group_rows] * $row_height}]

# The lattice is symmetric about the centre line, as the channels are.
set centre_line [expr {($core_bottom + $core_top) / 2.0}]
set lattice_rows {}
for {set offset [expr {$pitch / 2.0}]} {$centre_line + $offset < $core_top} {set offset [expr {$offset + $pitch}]} {
    lappend lattice_rows [expr {$centre_line - $offset}] [expr {$centre_line + $offset}]
}

foreach y $lattice_rows {
    set base [expr {int(floor(($y - [lindex $row_heights 0]) / $row_height))}]
    for {set x [expr {$core_left + $pitch / 2.0}]} {$x < $core_right} {set x [expr {$x + $pitch}]} {
        set found ""
        foreach row_step {0 -2 2 -4 4} {
            set row_y [expr {[lindex $row_heights 0] + ($base + $row_step) * $row_height}]
            set top   [expr {$row_y + $group_height}]
            foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
                set left [expr {$x - $row_width / 2.0 + $shift * $pitch / 10.0}]
                set site_width 0.48
                set left  [expr {round($left / $site_width) * $site_width}]
                set right [expr {$left + $row_width}]
                set fits 1
                for {set level 0} {$level < [llength $group_rows]} {incr level} {
                    set segment [segment_at [expr {$row_y + $level * $row_height}] $left $right]
                    if {$segment eq ""} {
                        set fits 0
                        break
                    }
                    set site_width [lindex $segment 2]
                    if {abs(($left - [lindex $segment 0]) / $site_width - round(($left - [lindex $segment 0]) / $site_width)) > 0.001} {
                        set fits 0
                        break
                    }
                }
                if {!$fits} {
                    continue
                }
                set area [area_of $left $row_y $right $top]
                if {$area eq ""} {
                    continue
                }
                set clear 1
                foreach box $placed_boxes {
                    if {[overlaps $box $left $row_y $right $top]} {
                        set clear 0
                        break
                    }
                }
                if {$clear} {
                    set found [list $area $row_y $left]
                    break
                }
            }
            if {$found ne ""} {
                break
            }
        }
        if {$found eq ""} {
            continue
        }
        lappend groups $found
        lappend placed_boxes [list $left $row_y $right $top]
    }
}

# ------------------------------------------------------------------------------
#  Cells
# ------------------------------------------------------------------------------

set counts [dict create ch0 0 ch1 0 shared 0]
set cells  0
foreach group $groups {
    lassign $group area base_y left
    set prefix [string map {u_ch0 ch0 u_ch1 ch1} $area]
    set number [dict get $counts $prefix]
    dict incr counts $prefix
    set stem [format "spare_%s_%02d" $prefix $number]

    set members {}
    set ties    {}
    set inputs  {}
    set row_y $base_y
    foreach row $group_rows {
        set orient [lindex [segment_at $row_y $left [expr {$left + $row_width}]] 3]
        set x $left
        set kinds [dict create]
        foreach master_name $row {
            set master [[ord::get_db] findMaster $master_name]
            set kind   [string map {sg13g2_ ""} $master_name]
            dict incr kinds $kind
            set inst   [odb::dbInst_create $block $master "${stem}_${kind}_[dict get $kinds $kind]"]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($row_y * $dbu)}]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [microns [$master getWidth]]}]
            lappend members $inst
            incr cells
            if {$master_name eq "sg13g2_tielo"} {
                lappend ties $inst
                continue
            }
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
        }
        set row_y [expr {$row_y + $row_height}]
    }
    if {[llength $inputs] > [llength $ties] * $tie_fanout} {
        error "spares: $stem has [llength $inputs] inputs for [llength $ties] tie cells"
    }

    # inputs tied low, eight to a tie cell
    set tie_index 0
    foreach tie $ties {
        set net [odb::dbNet_create $block "${stem}_low_$tie_index"]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs [expr {$tie_index * $tie_fanout}] [expr {($tie_index + 1) * $tie_fanout - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
        incr tie_index
    }

    # Gates and tie cells are kept from repair. The flip-flops stay free,
    # since the clock tree builder stops on a dont-touch register.
    foreach inst $members {
        if {![string match "*sdfrbpq*" [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    if {$area ne "shared"} {
        set group_object [$block findGroup $area]
        foreach inst $members {
            $group_object addInst $inst
        }
    }
}

global_connect

puts [format "spares: %d groups, %d cells (%.2f%% of %d): %d in channel 0, %d in channel 1, %d shared" \
          [llength $groups] $cells [expr {100.0 * $cells / $design_cells}] $design_cells \
          [dict get $counts ch0] [dict get $counts ch1] [dict get $counts shared]]
if {[llength $groups] < 0.8 * $planned_groups} {
    error "spares: [llength $groups] groups placed of $planned_groups planned"
}

write_db  $env(RESULTS)/2_1_spares.odb
write_def $env(RESULTS)/2_1_spares.def
