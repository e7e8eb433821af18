# ==============================================================================
#  clock_trunk.tcl
#  clk trunk to a central root, and unit gates beside it
# ==============================================================================

# Run on the placed design before the tree is built. The centre of the die lies
# in the tap stores, so the root stands in the gap on the centre line between
# the tap stores and the limit tables. The trunk leaves the clk pin northward
# along the west edge, turns east below the port band of channel 0's tap store
# and then north to the root, with a large buffer at most every 400 um. Every
# clk load moves from the pin to the root's net.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step    400.0
set port_band     90.0
set leg_clearance 20.0
set root_offset   20.0

proc box_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "clock trunk: no instance $name"
    }
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# ------------------------------------------------------------------------------
#  Path
# ------------------------------------------------------------------------------

set die         [$block getDieArea]
set centre_line [expr {[$die yMax] / 2.0 / $dbu}]
set core_left   [expr {[[$block getCoreArea] xMin] / double($dbu)}]

set tap_store   [box_of u_ch0.u_tap_store.u_macro]
set limit_table [box_of u_ch0.u_limit_table.u_macro]

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]

set west_x [expr {$core_left + 10.0}]
set leg_y  [expr {[lindex $tap_store 1] - $port_band - $leg_clearance}]
set root_x [expr {([lindex $tap_store 2] + [lindex $limit_table 0]) / 2.0}]
set root_y [expr {$centre_line - $root_offset}]

set corners [list [list 0.0 $pin_y] [list $west_x $pin_y] [list $west_x $leg_y] [list $root_x $leg_y] [list $root_x $root_y]]

# Point at distance s along the path.
proc path_point {corners s} {
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        lassign $from x0 y0
        lassign $to   x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$s <= $length} {
            set share [expr {$length > 0 ? $s / $length : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
        }
        set s [expr {$s - $length}]
    }
    return [lindex $corners end]
}

set path_length 0.0
foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    set path_length [expr {$path_length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set stages [expr {int(ceil($path_length / $trunk_step))}]

# ------------------------------------------------------------------------------
#  Buffers
# ------------------------------------------------------------------------------

# Trunk cells join channel 0's group where its region still stands.
set trunk_group [$block findGroup u_ch0]

set clock_net [[$block findBTerm clk] getNet]
set loads     [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]

set trunk_nets [list $clock_net]
set previous   $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [path_point $corners [expr {$path_length * $stage / $stages}]] x y
    set name   [expr {$stage == $stages ? "clock_root" : "clock_trunk_$stage"}]
    set buffer [odb::dbInst_create $block $trunk_master $name]
    set width  [$trunk_master getWidth]
    $buffer setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    if {$trunk_group ne "NULL"} {
        $trunk_group addInst $buffer
    }
    [$buffer findITerm A] connect $previous
    set previous [odb::dbNet_create $block ${name}_net]
    $previous setSigType CLOCK
    [$buffer findITerm X] connect $previous
    lappend trunk_nets $previous
    puts [format "clock trunk: %-14s %8.1f %8.1f" $name $x $y]
}
set root_net $previous

# The clock gates and test clock muxes are dont_touch, and are released only
# while their clock pins move to the root's net.
foreach iterm $loads {
    set inst  [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $root_net
    $inst setDoNotTouch $fixed
}
puts [format "clock trunk: %d stages over %.0f um, %d loads at the root" $stages $path_length [llength $loads]]

# ------------------------------------------------------------------------------
#  Unit clock gates
# ------------------------------------------------------------------------------

# Each channel's unit gates stand in a row beside the root, channel 1 above
# the centre line and channel 0 below it, inside their own regions.
set gate_pitch 12.0
foreach channel {u_ch0 u_ch1} side {-1 1} {
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match "${channel}.u_cg_*" [$inst getName]] && [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set x [expr {$root_x - $gate_pitch * ([llength $gates] - 1) / 2.0}]
    set y [expr {$centre_line + $side * 2.0 * $root_offset}]
    foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
        $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        set x [expr {$x + $gate_pitch}]
    }
    puts "clock trunk: [llength $gates] unit gates of $channel beside the root"
}

# ------------------------------------------------------------------------------
#  Test clock muxes
# ------------------------------------------------------------------------------

# Each test clock mux stands at the median of the registers that it clocks,
# so that its tree is short and its clk input can be tapped from the clk tree
# near the root. By its pins it stood up to 1,250 um from its far registers,
# and those came 0.6 ns after the clk registers in shift mode.
proc clocked_sinks {net} {
    set sinks   {}
    set pending [list $net]
    set seen    [dict create]
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] \
                    || [string match sg13g2_slgcp* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    return $sinks
}

foreach mux {u_hclk_mux.u_cell u_tck_mux.u_cell} {
    set inst  [$block findInst $mux]
    set sinks [clocked_sinks [[$inst findITerm X] getNet]]
    if {![llength $sinks]} {
        error "clock trunk: $mux clocks nothing"
    }
    set xs [lsort -integer [lmap sink $sinks {[$sink getBBox] xMin}]]
    set ys [lsort -integer [lmap sink $sinks {[$sink getBBox] yMin}]]
    set middle [expr {[llength $sinks] / 2}]
    $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
    puts [format "clock trunk: %s at the median of its %d registers, %.1f %.1f" \
        $mux [llength $sinks] [expr {[lindex $xs $middle] / double($dbu)}] [expr {[lindex $ys $middle] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
#  Routing rule
# ------------------------------------------------------------------------------

# Double width and double spacing on the two upper metals, which the trunk
# keeps to.
create_ndr -name clock_trunk \
    -width   {Metal5 *2 TopMetal1 *2} \
    -spacing {Metal5 *2 TopMetal1 *2}

foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
source tools/trunk_layers.tcl
