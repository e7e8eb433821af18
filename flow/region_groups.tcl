# ==============================================================================
#  region_groups.tcl
#  New cells inside a placement region join its group
# ==============================================================================

# Buffers made by repair and by the clock tree belong to no group, and the
# legalizer would push them out of the regions, which are closed to other
# cells. Before legalization each new cell joins the group of a cell it is
# wired to, if that group's region contains it: the region it stands in, else
# the enclosing one (a channel around an SRAM port band). A buffer of channel
# logic that stands in a port band thus stays in its channel.

proc region_bounds {region} {
    set boxes [$region getBoundaries]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    return [list $x0 $y0 $x1 $y1]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# One pass joins the cells next to grouped ones; passes repeat so that chains
# of new buffers join too.
proc join_region_groups {} {
    set total 0
    while {[set joined [join_region_pass]] > 0} {
        incr total $joined
    }
    set standing [join_standing_cells]
    puts "region groups: $total new cells joined by their nets, $standing by where they stand"
}

proc join_region_pass {} {
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]

        # groups of the cells on its nets
        set neighbours [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr neighbours [$group getName]
                }
            }
        }

        set ranked [lsort -integer -decreasing -index 1 [lmap {name count} $neighbours {list $name $count}]]
        set names  [lmap entry $ranked {lindex $entry 0}]
        set chosen ""
        foreach name $names {
            foreach boundary [[[$block findGroup $name] getRegion] getBoundaries] {
                if {[inside $x $y [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]]} {
                    set chosen $name
                }
            }
            if {$chosen ne ""} {
                break
            }
        }
        if {$chosen eq ""} {
            foreach name $names {
                if {[inside $x $y [region_bounds [[$block findGroup $name] getRegion]]]} {
                    set chosen $name
                    break
                }
            }
        }
        if {$chosen ne ""} {
            [$block findGroup $chosen] addInst $inst
            incr joined
        }
    }
    return $joined
}

# Cells wired only to other new cells, such as the upper levels of a buffer
# tree, find no grouped neighbour, and the legalizer moved them to the free
# east strip, up to 2 mm from their loads. Each joins the largest region whose
# extent holds it, a channel rather than the full port band of an SRAM.
proc join_standing_cells {} {
    set block   [ord::get_db_block]
    set regions {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set bounds [region_bounds $region]
        lassign $bounds x0 y0 x1 y1
        lappend regions [list $group $bounds [expr {double($x1 - $x0) * ($y1 - $y0)}]]
    }
    set regions [lsort -real -decreasing -index 2 $regions]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach entry $regions {
            if {[inside $x $y [lindex $entry 1]]} {
                [lindex $entry 0] addInst $inst
                incr joined
                break
            }
        }
    }
    return $joined
}

# The tree builder finds no room inside regions that are closed to its cells,
# and left 1.5 ns edges at registers. The regions are lifted while it runs and
# laid again after, with the same boxes and members; new cells then join as
# above.
proc lift_regions {} {
    set block  [ord::get_db_block]
    set saved  {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        set boxes   [lmap box [$region getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
        set members [lmap inst [$group getInsts] {$inst getName}]
        lappend saved [list [$group getName] [$region getName] $boxes $members]
    }
    foreach entry $saved {
        lassign $entry group_name region_name
        odb::dbGroup_destroy [$block findGroup $group_name]
        odb::dbRegion_destroy [$block findRegion $region_name]
    }
    puts "region groups: [llength $saved] regions lifted"
    return $saved
}

proc lay_regions {saved} {
    set block [ord::get_db_block]
    foreach entry $saved {
        lassign $entry group_name region_name boxes members
        set region [odb::dbRegion_create $block $region_name]
        foreach box $boxes {
            odb::dbBox_create $region {*}$box
        }
        set group [odb::dbGroup_create $region $group_name]
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst ne "NULL"} {
                $group addInst $inst
            }
        }
    }
    puts "region groups: [llength $saved] regions laid again"
}
