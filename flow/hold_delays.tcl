# ==============================================================================
#  hold_delays.tcl
#  Delay cells before SRAM inputs that hold repair leaves
# ==============================================================================

# Hold repair left some SRAM BIST inputs short (RSZ-0064), though setup had
# 7.8 ns to spare there; the macros ask up to 0.8 ns of hold at the slow
# corner. A delay cell goes before each such pin, round by round, until the
# pins meet the margin or the rounds run out.

proc delay_hold_misses {margin rounds} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set pins {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                              -slack_max $margin -sort_by_slack] {
            set pin [get_property $path_end endpoint]
            if {[string match RM_IHPSG13_* [get_property [get_property $pin instance] ref_name]]} {
                lappend pins [get_full_name $pin]
            }
        }
        set pins [lsort -unique $pins]
        if {![llength $pins]} {
            break
        }
        foreach pin $pins {
            insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
                -buffer_name hold_delay -net_name hold_delay_net
        }
        estimate_parasitics -placement
        puts "hold delays: round $round, [llength $pins] SRAM pins delayed"
    }
}
