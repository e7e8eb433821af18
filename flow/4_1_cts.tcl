# ==============================================================================
#  4_1_cts.tcl
#  Clock tree and repair in the functional mode
# ==============================================================================

source flow/libraries.tcl
source flow/region_groups.tcl

read_db $env(RESULTS)/3_place.odb
read_sdc constraints/func.sdc
set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1

# ------------------------------------------------------------------------------
#  Trunk
# ------------------------------------------------------------------------------

source flow/clock_trunk.tcl

join_region_groups
detailed_placement

# ------------------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------------------

# Nets of the clock network below the root and the hclk and tck pins, through
# clock gates, test clock muxes and inverters. The tree builder builds on these
# alone, so that the trunk stays as laid.
proc clock_network_nets {start_nets} {
    set found   {}
    set pending $start_nets
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net in $found} {
            continue
        }
        lappend found $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            set passes [expr {([string match sg13g2_slgcp* $master] && $pin eq "CLK") \
                           || ([string match sg13g2_mux2* $master] && $pin in {A0 A1}) \
                           || [string match sg13g2_inv* $master] \
                           || [string match sg13g2_buf* $master]}]
            if {!$passes} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

set block [ord::get_db_block]
set start_nets [list $root_net [[$block findBTerm hclk] getNet] [[$block findBTerm tck] getNet]]
set tree_nets  [lmap net [clock_network_nets $start_nets] {$net getName}]
puts "clock tree: [llength $tree_nets] nets below the root and the hclk and tck pins"

estimate_parasitics -placement

# The slow library's fanout limit of 8 binds the leaves. Skew is bounded, or
# the builder spends it on data paths.
set regions [lift_regions]

# Trees behind the clock gates and test clock muxes come first, so that the
# tree from the root sees their delay and reaches the gates that much earlier.
set top_nets    [lmap net $start_nets {$net getName}]
set branch_nets [lmap name $tree_nets {expr {$name in $top_nets ? [continue] : $name}}]
foreach nets [list $branch_nets $top_nets] {
    clock_tree_synthesis \
        -clk_nets  $nets \
        -root_buf  sg13g2_buf_16 \
        -buf_list  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
        -max_skew  0.3 \
        -apply_ndr none
}

# The port bands in front of the SRAMs are nearly full, so the tree's cells
# join the channels by where they stand before any joins a band by its nets.
lay_regions $regions
join_standing_cells
join_region_groups
detailed_placement

# ------------------------------------------------------------------------------
#  Test clock taps
# ------------------------------------------------------------------------------

# The constraints are read again with the tree built, so that port budgets
# count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

source flow/clock_taps.tcl

# ------------------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------------------

# Hold into the SRAMs needs a margin of about 0.1 ns, which is kept at every
# end. Setup keeps the margin of placement, and the die is not placed again
# behind the tree.
source flow/hold_delays.tcl

estimate_parasitics -placement
repair_timing -setup -skip_size_down {*}$::repair_behind_tree -repair_tns 100 -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 {*}$::repair_behind_tree
delay_hold_misses 0.1 3

join_standing_cells
join_region_groups
detailed_placement

write_db  $env(RESULTS)/4_1_cts.odb
write_def $env(RESULTS)/4_1_cts.def

# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report_stage 4_1_cts
source flow/report_timing.tcl
