# ==============================================================================
#  report_timing.tcl
#  Slow-corner setup and fast-corner hold of a stage
# ==============================================================================

# The SDC carries the 5% derates and the 240 ps and 50 ps uncertainties, so
# the figures here are those of the sign-off corners on estimated wires.

# The calling stage sets report_stage.
set reports $env(RESULTS)/reports
file mkdir $reports

# Longest paths by endpoint, with the cells they pass.
proc report_long_paths {count} {
    set rows {}
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count $count -sort_by_slack] {
        set points [get_property $path_end points]
        set cells {}
        foreach point $points {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                lappend cells [get_full_name [get_property $pin instance]]
            }
        }
        lappend rows [format "%8.3f %5d  %-60s %s" [get_property $path_end slack] \
            [expr {max([llength [lsort -unique $cells]] - 1, 0)}] \
            [get_full_name [get_property $path_end startpoint]] \
            [get_full_name [get_property $path_end endpoint]]]
    }
    puts [format "%8s %5s  %-60s %s" slack cells startpoint endpoint]
    puts [join $rows "\n"]
}

# Worst slack, total negative slack and failing endpoints at one corner.
proc corner_slack {corner delay} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
    set tns 0.0
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
                     -endpoint_path_count 1 -slack_max 0.0]
    foreach path_end $failing {
        set tns [expr {$tns + [get_property $path_end slack]}]
    }
    return [format "WNS %8.3f ns  TNS %10.3f ns  failing endpoints %d" $wns $tns [llength $failing]]
}

with_output_to_variable summary {
    puts "stage $report_stage"
    puts "setup at slow_1p08V_125C: [corner_slack slow max]"
    puts "hold at fast_1p32V_m40C:  [corner_slack fast min]"
    puts "hold at slow_1p08V_125C:  [corner_slack slow min]"
    report_design_area
    puts "instances [llength [get_cells *]]"
}
puts $summary

with_output_to_variable details {
    report_long_paths 30
    report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -corner fast -group_path_count 5 -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

set out [open $reports/${report_stage}_timing.rpt w]
puts $out $summary
puts $out $details
close $out
