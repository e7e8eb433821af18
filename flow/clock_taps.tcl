# ==============================================================================
#  clock_taps.tcl
#  Test clock muxes tapped from the tree near the mean arrival
# ==============================================================================

# Run after the tree is built, with propagated clocks and parasitics. In test
# mode clk reaches the hclk and tck registers through the muxes' A1 inputs.
# Each A1 moves to the output of a buffer of the ungated clk tree within
# tap_reach of the mux whose arrival, plus the mux and the tree behind it, best
# meets the mean arrival of the clk registers; each micron of distance counts
# as tap_wire of miss. Buffers at the fanout limit are passed over.

set tap_reach  800.0
set tap_wire   0.0003
set tap_fanout 8

proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        error "clock taps: no arrival at [llength $pins] pins"
    }
    return [expr {$total / $count}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clk_mean [mean_arrival [all_registers -rise_clock clk -edge_triggered -clock_pins]]

# buffers of the tree between the root and the first gate
set tree_buffers {}
set pending [list [[$block findInst clock_root] findITerm X]]
while {[llength $pending]} {
    set output  [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [[$output getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf* [[$inst getMaster] getName]]} {
            set next [$inst findITerm X]
            lappend tree_buffers $next
            lappend pending $next
        }
    }
}

foreach {mux clock} {u_hclk_mux.u_cell hclk u_tck_mux.u_cell tck} {
    set inst   [$block findInst $mux]
    set behind [expr {[mean_arrival [all_registers -rise_clock $clock -edge_triggered -clock_pins]] \
                      - [get_property [get_pins $mux/A0] arrival_max_rise]}]
    set target [expr {$clk_mean - $behind}]
    set box    [$inst getBBox]
    set best   ""
    set error  1e9
    foreach output $tree_buffers {
        set driver [$output getInst]
        set place  [$driver getBBox]
        set reach  [expr {(abs([$place xMin] - [$box xMin]) + abs([$place yMin] - [$box yMin])) / double($dbu)}]
        if {$reach > $tap_reach || [llength [[$output getNet] getITerms]] > $tap_fanout} {
            continue
        }
        set miss [expr {abs([get_property [get_pins [$driver getName]/X] arrival_max_rise] - $target)}]
        if {$miss + $tap_wire * $reach < $error} {
            set error [expr {$miss + $tap_wire * $reach}]
            set best  $output
            set best_miss  $miss
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "clock taps: no tree buffer within $tap_reach um of $mux"
    }
    set tap_pin [$inst findITerm A1]
    $inst setDoNotTouch 0
    $tap_pin disconnect
    $tap_pin connect [$best getNet]
    $inst setDoNotTouch 1
    puts [format "clock taps: %s A1 on %s, %.0f um away, target %.3f ns, off by %.3f ns" \
        $mux [[$best getInst] getName] $best_reach $target $best_miss]
}
