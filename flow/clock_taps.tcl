# ==============================================================================
#  clock_taps.tcl
#  Test clock muxes tapped from the tree near the mean arrival
# ==============================================================================

# Run after the tree is built, with propagated clocks and parasitics. In test
# mode clk reaches the hclk and tck registers through the muxes' A1 inputs.
# Each A1 moves to the output of a buffer of the ungated clk tree within
# tap_reach of the mux whose arrival, plus the mux and the tree behind it, puts
# the middle of its registers' arrivals on the middle of the clk registers';
# each micron of distance counts as tap_wire of miss. Buffers at the fanout
# limit are passed over. The falling-edge tck registers count with their
# arrival less half a period, since the skew limit holds them to the same
# spread. Centred on the mean of the rising-edge registers alone, they came
# last in shift mode and put the spread 11 ps over its limit.

set tap_reach  800.0
set tap_wire   0.0003
set tap_fanout 8

# The registers behind a test clock mux list clk as well as their own clock,
# since both reach them through the mux, so clk's list leaves them out.
proc middle_arrival {clock {others {}}} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set skip [dict create]
    foreach other $others {
        foreach pin [all_registers -clock $other -edge_triggered -clock_pins] {
            dict set skip [get_full_name $pin] 1
        }
    }
    set arrivals {}
    foreach {edge shift} [list -rise_clock 0.0 -fall_clock $half] {
        foreach pin [all_registers $edge $clock -edge_triggered -clock_pins] {
            if {[dict exists $skip [get_full_name $pin]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival]} {
                continue
            }
            # A register behind the other test clock mux input can list this
            # clock too, with that clock's edge in its arrival.
            set arrival [expr {$arrival - $shift}]
            if {$arrival > 0.0 && $arrival < $half} {
                lappend arrivals $arrival
            }
        }
    }
    if {![llength $arrivals]} {
        error "clock taps: no register arrival on $clock"
    }
    set arrivals [lsort -real $arrivals]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clk_middle [middle_arrival clk {hclk tck}]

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
    set behind [expr {[middle_arrival $clock] - [get_property [get_pins $mux/A0] arrival_max_rise]}]
    set target [expr {$clk_middle - $behind}]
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

# ------------------------------------------------------------------------------
#  Falling-edge branches
# ------------------------------------------------------------------------------

# The tree builder hangs the inverter before the falling-edge tck registers on
# a leaf of the tck tree and builds their own tree below it, so they came
# 0.5 ns after the rising-edge tck registers and set the shift-mode skew. Each
# such inverter moves up its tree to the buffer whose arrival puts the middle
# of its registers on the middle of the rising-edge registers of its clock.
proc rising_middle {clock} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    return [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0}]
}

set moved 0
foreach {clock} {tck hclk} {
    set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set inverters [dict create]
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
                break
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$driver ne "" && [string match sg13g2_inv* [[$driver getMaster] getName]]} {
            dict lappend inverters [$driver getName] $pin
        }
    }
    dict for {name pins} $inverters {
        set inverter [$block findInst $name]
        set input    [$inverter findITerm A]
        set arrivals [lsort -real [lmap pin $pins {expr {[get_property $pin arrival_max_rise] - $half}}]]
        set behind   [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 2.0 \
                            - [get_property [get_pins $name/A] arrival_max_rise]}]
        set target   [expr {[rising_middle $clock] - $behind}]

        # buffers above the inverter, up to the test clock mux
        set best      ""
        set best_miss [expr {abs([get_property [get_pins $name/A] arrival_max_rise] - $target)}]
        set net       [$input getNet]
        while {1} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
                break
            }
            set net  [[$driver findITerm A] getNet]
            set miss [expr {abs([get_property [get_pins [$driver getName]/A] arrival_max_rise] - $target)}]
            if {$miss < $best_miss && [llength [$net getITerms]] < $tap_fanout} {
                set best      $net
                set best_miss $miss
            }
        }
        if {$best ne ""} {
            $input disconnect
            $input connect $best
            incr moved
        }
        puts [format "clock taps: %s before %d falling-edge %s registers on %s, target %.3f ns, off by %.3f ns" \
            $name [llength $pins] $clock [expr {$best eq "" ? "its own net" : [$best getName]}] $target $best_miss]
    }
}
