# ==============================================================================
#  scan_stitch.tcl
#  Scan chains stitched by location, with lockup latches
# ==============================================================================

# Run on a placed design whose scan flip-flops still take their own Q on SCD.
# The flip-flops are cut into chains along a Hilbert curve over the die, so
# that each chain covers one compact area. Within a chain the registers run by
# clock tree: falling-edge tck registers first, then rising-edge tck, hclk and
# clk registers, each part in curve order. A chain never starts on a
# falling-edge register, which would leave scan_in half a shift period: one
# rising-edge tck register goes ahead of them, and gives them their data half
# a period after its own edge.
#
# The scan output gates are dont_touch for repair, and are released only while
# their B pins are rewired.
#
# A lockup latch (transparent while the launching clock is low) stands where a
# chain passes from one rising-edge tree to another. From the falling-edge
# registers to the rising-edge tck registers, and from the leading rising-edge
# tck register to the falling-edge ones, the half period already gives that
# margin, and a latch clocked there would add a stage or race.

set block      [ord::get_db_block]
set dbu        [$block getDbUnitsPerMicron]
set chains     16
set tree_order {tck_fall tck hclk clk}

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
#  Clock trees
# ------------------------------------------------------------------------------

# Trace a clock pin's net back through buffers, inverters and clock gates to a
# port or a test clock mux. Returns the tree, with _fall for an odd count of
# inverters.
proc clock_tree_of {net} {
    set start  [$net getName]
    set parity 0
    while {1} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set tree [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set name   [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match "u_hclk_mux*" $name]} {
            set tree hclk
            break
        }
        if {[string match "u_tck_mux*" $name]} {
            set tree tck
            break
        }
        switch -glob $master {
            sg13g2_slgcp* -
            sg13g2_lgcp*  { set net [[$inst findITerm CLK] getNet] }
            sg13g2_buf*   -
            sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
            sg13g2_inv*   {
                set net    [[$inst findITerm A] getNet]
                set parity [expr {1 - $parity}]
            }
            default { error "scan stitch: clock net $start passes $master $name" }
        }
    }
    if {$parity} {
        return ${tree}_fall
    }
    return $tree
}

# ------------------------------------------------------------------------------
#  Hilbert order
# ------------------------------------------------------------------------------

# Index of cell (x, y) on the Hilbert curve over a grid of side n (a power of 2).
proc hilbert_index {n x y} {
    set d 0
    for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            set swap $x
            set x $y
            set y $swap
        }
    }
    return $d
}

# ------------------------------------------------------------------------------
#  Flip-flops
# ------------------------------------------------------------------------------

set die    [$block getDieArea]
set grid   1024
set step_x [expr {double([$die xMax]) / $grid}]
set step_y [expr {double([$die yMax]) / $grid}]

set tree_cache [dict create]
set flops      {}
# The scan-enable register of the falling-edge registers steers the chains
# and is on none: its scan data input takes scan_en like its data input, so
# that it follows scan_en in every mode.
set scan_en_fall_reg ""
foreach inst [$block getInsts] {
    if {[string match "scan_en_retimed*" [$inst getName]]} {
        lappend scan_en_fall_reg $inst
    }
}
if {[llength $scan_en_fall_reg] != 1} {
    error "scan stitch: [llength $scan_en_fall_reg] scan-enable registers for the falling-edge registers"
}
[$scan_en_fall_reg findITerm SCD] disconnect
[$scan_en_fall_reg findITerm SCD] connect [[$block findBTerm scan_en] getNet]

# Spare flip-flops, their inputs tied low, stay off the chains.
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || $inst eq $scan_en_fall_reg
        || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $tree_cache $key]} {
        dict set tree_cache $key [clock_tree_of $clock_net]
    }
    set tree [dict get $tree_cache $key]
    if {$tree ni $tree_order} {
        error "scan stitch: [$inst getName] is clocked by $tree"
    }
    set box [$inst getBBox]
    set gx  [expr {min($grid - 1, int(([$box xMin] + [$box xMax]) / 2.0 / $step_x))}]
    set gy  [expr {min($grid - 1, int(([$box yMin] + [$box yMax]) / 2.0 / $step_y))}]
    lappend flops [list [hilbert_index $grid $gx $gy] $inst $tree]
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

# ------------------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------------------

proc is_sync_first_stage {inst} {
    return [regexp {sync\.stage1} [$inst getName]]
}

# The order file has a line for each cell from scan_in to the tail: chain,
# shift stage, kind (flop, flop_fall or lockup) and the instance's name as in
# the netlist, without escapes. A lockup latch takes the stage of the register
# after it, as it adds none.
set order_file [open $env(RESULTS)/scan_chains.txt w]
puts $order_file "# chain stage kind instance"
set latches 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set piece [lrange $flops $first $last]

    # by tree, curve order within each
    set ordered {}
    foreach tree $tree_order {
        foreach entry $piece {
            if {[lindex $entry 2] eq $tree} {
                lappend ordered [list [lindex $entry 1] $tree]
            }
        }
    }

    # a rising-edge tck register at the head, ahead of the falling-edge ones
    if {[lindex $ordered 0 1] eq "tck_fall"} {
        set head_index [lsearch -index 1 -exact $ordered tck]
        if {$head_index < 0} {
            error "scan stitch: chain $chain has falling-edge registers and no rising-edge tck register to lead them"
        }
        set ordered [linsert [lreplace $ordered $head_index $head_index] 0 [lindex $ordered $head_index]]
    }

    # No synchronizer's first stage at the end of a tree's part: the tail,
    # or the register ahead of a lockup latch, which would load that stage.
    set index 0
    while {$index < [llength $ordered]} {
        set tree [lindex $ordered $index 1]
        set part_end $index
        while {$part_end + 1 < [llength $ordered] && [lindex $ordered [expr {$part_end + 1}] 1] eq $tree} {
            incr part_end
        }
        set next_tree [lindex $ordered [expr {$part_end + 1}] 1]
        if {$next_tree ne "" && ($tree eq "tck_fall" || $next_tree eq "${tree}_fall")} {
            set index [expr {$part_end + 1}]
            continue
        }
        for {set candidate $part_end} {$candidate >= $index} {incr candidate -1} {
            if {![is_sync_first_stage [lindex $ordered $candidate 0]]} {
                break
            }
        }
        if {$candidate < $index} {
            error "scan stitch: chain $chain has a part on $tree of synchronizer first stages alone"
        }
        if {$candidate != $part_end} {
            set entry   [lindex $ordered $candidate]
            set ordered [lreplace $ordered $candidate $candidate]
            set ordered [linsert $ordered $part_end $entry]
        }
        set index [expr {$part_end + 1}]
    }

    # stitch, from the test-mode gate of scan_in
    set head_gate [$block findInst "g_scan_in\[$chain\].u_scan_in_gate"]
    if {$head_gate eq "NULL"} {
        error "scan stitch: no scan input gate for chain $chain"
    }
    set previous_net [[$head_gate findITerm X] getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_head_$chain"]
        $head_gate setDoNotTouch 0
        [$head_gate findITerm X] connect $previous_net
        $head_gate setDoNotTouch 1
    }
    set previous_inst ""
    set previous_tree ""
    set position 0
    foreach entry $ordered {
        lassign $entry inst tree
        if {$previous_inst ne "" && $tree ne $previous_tree && $previous_tree ne "tck_fall" && $tree ne "${previous_tree}_fall"} {
            set name  "scan_lockup_${chain}_$latches"
            set latch [odb::dbInst_create $block $latch_master $name]
            set box   [$previous_inst getBBox]
            $latch setLocation [$box xMin] [$box yMin]
            $latch setPlacementStatus PLACED
            set group [$previous_inst getGroup]
            if {$group ne "NULL"} {
                $group addInst $latch
            }
            [$latch findITerm D]      connect $previous_net
            [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
            set tie      [odb::dbInst_create $block $tie_master "${name}_reset_tie"]
            set tie_net  [odb::dbNet_create $block "${name}_reset_high"]
            $tie setLocation [$box xMin] [$box yMin]
            $tie setPlacementStatus PLACED
            if {$group ne "NULL"} {
                $group addInst $tie
            }
            [$tie findITerm L_HI]        connect $tie_net
            [$latch findITerm RESET_B]   connect $tie_net
            set previous_net [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm Q] connect $previous_net
            puts $order_file [format "%2d %4d lockup %s" $chain $position $name]
            incr latches
        }
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        set kind [expr {$tree eq "tck_fall" ? "flop_fall" : "flop"}]
        puts $order_file [format "%2d %4d %s %s" $chain $position $kind [string map {\\ ""} [$inst getName]]]
        set previous_net  [[$inst findITerm Q] getNet]
        set previous_inst $inst
        set previous_tree $tree
        incr position
    }

    # tail to the scan output gate
    set gate [$block findInst "g_scan_out\[$chain\].u_scan_out_gate"]
    if {$gate eq "NULL"} {
        error "scan stitch: no scan output gate for chain $chain"
    }
    set tail_pin [$gate findITerm B]
    set old_net  [$tail_pin getNet]
    $gate setDoNotTouch 0
    $tail_pin disconnect
    $tail_pin connect $previous_net
    $gate setDoNotTouch 1
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
            set tie_inst [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie_inst getMaster] getName]]} {
                odb::dbInst_destroy $tie_inst
            }
        }
        if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
            odb::dbNet_destroy $old_net
        }
    }
    puts [format "scan stitch: chain %2d  %4d flip-flops  tail %s" $chain $position [[lindex $ordered end 0] getName]]
}
close $order_file

# ------------------------------------------------------------------------------
#  Scan enable of the falling-edge registers
# ------------------------------------------------------------------------------

# The falling-edge registers take scan_en from its rising-edge register,
# through the test-mode gate, so that in shift mode they have half a period
# from a clock edge rather than the port's budget.
set fall_gate [$block findInst u_scan_en_fall_gate]
if {$fall_gate eq "NULL"} {
    error "scan stitch: no scan-enable gate for the falling-edge registers"
}
set fall_net [[$fall_gate findITerm X] getNet]
if {$fall_net eq "NULL"} {
    set fall_net [odb::dbNet_create $block scan_en_fall]
    $fall_gate setDoNotTouch 0
    [$fall_gate findITerm X] connect $fall_net
    $fall_gate setDoNotTouch 1
}
set falling 0
foreach entry $flops {
    lassign $entry index inst tree
    if {$tree eq "tck_fall"} {
        set enable [$inst findITerm SCE]
        $enable disconnect
        $enable connect $fall_net
        incr falling
    }
}
if {!$falling} {
    error "scan stitch: no falling-edge register found"
}
puts "scan stitch: $falling falling-edge registers take the retimed scan enable"

puts "scan stitch: $total flip-flops in $chains chains, $latches lockup latches"
