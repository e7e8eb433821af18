# ==============================================================================
#  handoff_arcs.tcl
#  Port timing of a block or of its model
# ==============================================================================

# Times every data input against each clock that captures it, and every
# output against each clock that launches it, with zero port delays, so that
# the routed block and its Liberty model can be compared port by port.
# HANDOFF_ARCS_OUT receives one line a port, clock and check: the kind, port,
# clock, max or min, and the slack in ns.

set clocks  [lsort [lmap clock [all_clocks] {get_name $clock}]]
set inputs  [all_inputs -no_clocks]
set outputs [all_outputs]

set lines {}
foreach clock $clocks {
    set_input_delay  0.0 -clock $clock $inputs
    set_output_delay 0.0 -clock $clock $outputs

    foreach port $inputs {
        foreach delay {max min} {
            set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay -group_path_count 1]
            foreach end $ends {
                lappend lines [format "input %s %s %s %.4f" [get_full_name $port] $clock $delay [get_property $end slack]]
            }
        }
    }
    foreach port $outputs {
        foreach delay {max min} {
            set ends [find_timing_paths -from [get_clocks $clock] -to $port -path_delay $delay -group_path_count 1]
            foreach end $ends {
                lappend lines [format "output %s %s %s %.4f" [get_full_name $port] $clock $delay [get_property $end slack]]
            }
        }
    }

    unset_input_delay  -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
}

set out [open $env(HANDOFF_ARCS_OUT) w]
puts $out [join $lines "\n"]
close $out
puts "handoff arcs: [llength $lines] checks written to $env(HANDOFF_ARCS_OUT)"
