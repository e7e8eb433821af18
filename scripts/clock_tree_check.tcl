# ==============================================================================
#  clock_tree_check.tcl
#  clk insertion delay and skew at one mode and corner
# ==============================================================================

# Reads the clock-tree or final database (CLOCK_TREE_DB, .odb or .def, and
# CLOCK_TREE_SPEF where extracted parasitics exist) with one corner
# (CLOCK_TREE_CORNER: slow, typ or fast) and one mode's SDC (CLOCK_TREE_MODE:
# func, shift or bist), measures the clk arrival at every clk sink (register
# and latch clock pins and the SRAMs' A_CLK and A_BIST_CLK), prints one row of
# the table and exits 1 when a limit is exceeded or the measurement cannot be
# made. The limits are the specification's: insertion delay at most 3.0 ns,
# skew at most 0.6 ns, at every corner and mode. Extracted parasitics are
# written to CLOCK_TREE_OUT (build/clock_tree).
#
# Only one corner is loaded a session, since a pin's arrival property is the
# worst over all loaded corners.

set insertion_limit 3.0
set skew_limit      0.6
set tree_fanout     100

proc fail {message} {
    puts "clock tree check: FAIL, $message"
    exit 1
}

foreach name {CLOCK_TREE_DB CLOCK_TREE_MODE CLOCK_TREE_CORNER} {
    if {![info exists env($name)] || $env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $env(CLOCK_TREE_DB)
set mode     $env(CLOCK_TREE_MODE)
set corner   $env(CLOCK_TREE_CORNER)

if {![file exists $database]} {
    fail "no clock tree yet: $database does not exist"
}
if {![file exists constraints/$mode.sdc]} {
    fail "no constraints for mode $mode"
}

# ------------------------------------------------------------------------------
#  Views at one corner
# ------------------------------------------------------------------------------

set cells  $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

# The SRAMs have no -40 C view, so their -55 C view stands in at the fast
# corner.
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
    fail "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_view sram_view

read_liberty $cells/lib/$cell_view.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_$sram_view.lib
}

if {[file extension $database] eq ".def"} {
    read_lef $cells/lef/sg13g2_tech.lef
    read_lef $cells/lef/sg13g2_stdcell.lef
    foreach macro $macros {
        read_lef $srams/lef/$macro.lef
    }
    read_def $database
} else {
    read_db $database
}

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
source $env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]

# Parasitics: a given SPEF, else extraction of a routed layout, else
# placement estimates. The flow's layer assignment of the clock trunk is kept
# in the .odb alone, so a DEF before routing reads the trunk as a plain clock
# wire and gives a later arrival.
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists env(CLOCK_TREE_SPEF)] && $env(CLOCK_TREE_SPEF) ne ""} {
    read_spef $env(CLOCK_TREE_SPEF)
    set parasitics "$env(CLOCK_TREE_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $cells/rcx_patterns.rules
    set out build/clock_tree
    if {[info exists env(CLOCK_TREE_OUT)] && $env(CLOCK_TREE_OUT) ne ""} {
        set out $env(CLOCK_TREE_OUT)
    }
    file mkdir $out
    set spef $out/$mode.$corner.spef
    write_spef $spef
    read_spef $spef
    set parasitics "extracted, $spef"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
#  Clock network
# ------------------------------------------------------------------------------

# Driver of a net's clock: the instance driving it, or the port.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Inversion parity from a net back to the clk port, through buffers,
# inverters, clock gates and test clock muxes; -1 where the net does not come
# from clk. Nets are cached.
proc clk_parity {net} {
    global parity_cache
    set key [$net getName]
    if {[info exists parity_cache($key)]} {
        return $parity_cache($key)
    }
    set parity_cache($key) -1
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk"} {
            set parity_cache($key) 0
            return 0
        }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
        return -1
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    set invert 0
    switch -glob $master {
        sg13g2_inv* {
            set inputs {A}
            set invert 1
        }
        sg13g2_buf*     -
        sg13g2_dlygate* { set inputs {A} }
        sg13g2_slgcp*   -
        sg13g2_lgcp*    { set inputs {CLK} }
        sg13g2_mux2*    { set inputs {A0 A1} }
    }
    set result -1
    foreach input $inputs {
        set input_net [[$inst findITerm $input] getNet]
        if {$input_net eq "NULL"} {
            continue
        }
        set parity [clk_parity $input_net]
        if {$parity >= 0} {
            set result [expr {$parity ^ $invert}]
            break
        }
    }
    set parity_cache($key) $result
    return $result
}

# A clock tree exists when no net of the clk network drives more than a
# tree's fanout of clock pins; before the tree the port or a clock gate
# drives hundreds.
set clk_net [[$block findBTerm clk] getNet]
set widest_net  ""
set widest_load 0
set pending [list $clk_net]
array set visited {}
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists visited([$net getName])]} {
        continue
    }
    set visited([$net getName]) 1
    set loads [llength [$net getITerms]]
    if {$loads > $widest_load} {
        set widest_load $loads
        set widest_net  [$net getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master] \
                || [string match sg13g2_dlygate* $master] \
                || ([string match sg13g2_*lgcp* $master] && $pin eq "CLK") \
                || ([string match sg13g2_mux2* $master] && $pin in {A0 A1})} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
if {$widest_load > $tree_fanout} {
    fail "no clock tree yet in $database: net $widest_net drives $widest_load pins"
}

# ------------------------------------------------------------------------------
#  Sinks
# ------------------------------------------------------------------------------

set sink_pins [concat [all_registers -clock_pins] [get_pins -quiet {*/A_CLK */A_BIST_CLK}]]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

set sinks       0
set srams_seen  0
set latest      ""
set earliest    ""
set max_arrival -1e9
set min_arrival  1e9
foreach pin $sink_pins {
    set names {}
    foreach clock [get_property $pin clocks] {
        lappend names [get_property $clock name]
    }
    if {"clk" ni $names} {
        continue
    }
    set name  [get_full_name $pin]
    if {[info exists counted($name)]} {
        continue
    }
    set counted($name) 1
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set parity [clk_parity [$iterm getNet]]
    if {$parity < 0} {
        continue
    }

    # A pin behind an odd count of inverters takes its rising edge from the
    # falling clock edge, half a period later.
    set arrival [get_property $pin arrival_max_rise]
    if {$parity == 1} {
        set arrival [expr {$arrival - $half_period}]
    }
    incr sinks
    if {[string match "*A_CLK" $name] || [string match "*A_BIST_CLK" $name]} {
        incr srams_seen
    }
    if {$arrival > $max_arrival} {
        set max_arrival $arrival
        set latest      $name
    }
    if {$arrival < $min_arrival} {
        set min_arrival $arrival
        set earliest    $name
    }
}

if {$sinks == 0} {
    fail "no clk sink found in $mode at $corner"
}

# ------------------------------------------------------------------------------
#  Row
# ------------------------------------------------------------------------------

set skew    [expr {$max_arrival - $min_arrival}]
set verdict pass
if {$max_arrival > $insertion_limit || $skew > $skew_limit} {
    set verdict FAIL
}
puts [format "clock tree: %-5s %-4s %6d sinks %3d SRAM pins  insertion %6.3f ns  min %6.3f ns  skew %6.3f ns  %s" \
          $mode $corner $sinks $srams_seen $max_arrival $min_arrival $skew $verdict]
puts "clock tree: parasitics $parasitics"
puts "clock tree: latest   $latest"
puts "clock tree: earliest $earliest"

if {$verdict ne "pass"} {
    exit 1
}
exit 0
