# ==============================================================================
#  tie_buffers.tcl
#  Tie cells in place of buffers on constant nets
# ==============================================================================

# Global placement buffers wide nets, the tie-high net of the reset pins of
# registers without reset among them, and the tie repair that follows leaves
# such a tree in place. Every buffer or inverter that a tie cell reaches is
# taken out here, and a tie cell of the net's value stands in its place for
# the loads that are not buffers. Spare cells are left as they are.
set block       [ord::get_db_block]
set tie_masters [dict create 1 [[ord::get_db] findMaster sg13g2_tiehi] 0 [[ord::get_db] findMaster sg13g2_tielo]]
set tie_pins    [dict create 1 L_HI 0 L_LO]

proc constant_stage {inst} {
    set master [[$inst getMaster] getName]
    expr {![$inst isDoNotTouch]
          && ([string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master])}
}

# constant values, net by net, from the tie cells through buffers and inverters
set values  [dict create]
set pending {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} {
        continue
    }
    set value [expr {$master eq "sg13g2_tiehi"}]
    set net   [[$inst findITerm [dict get $tie_pins $value]] getNet]
    if {$net ne "NULL"} {
        dict set values [$net getName] $value
        lappend pending $net
    }
}

set stages {}
while {[llength $pending]} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set value   [dict get $values [$net getName]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![constant_stage $inst]} {
            continue
        }
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set next   [$output getNet]
        if {$next eq "NULL" || [dict exists $values [$next getName]]} {
            continue
        }
        set inverts [string match sg13g2_inv_* [[$inst getMaster] getName]]
        dict set values [$next getName] [expr {$inverts ? !$value : $value}]
        lappend stages $inst
        lappend pending $next
    }
}

# a tie cell at each stage whose net still has loads that are not stages
set stage_names [dict create]
foreach inst $stages {
    dict set stage_names [$inst getName] 1
}
set ties  0
set dropped {}
foreach inst $stages {
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    set net    [$output getNet]
    set loads  0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![dict exists $stage_names [[$iterm getInst] getName]]} {
            incr loads
        }
    }
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    if {!$loads} {
        lappend dropped $net
    } else {
        set value [dict get $values [$net getName]]
        set tie   [odb::dbInst_create $block [dict get $tie_masters $value] "[$inst getName]_tie"]
        $tie setLocation {*}[$inst getLocation]
        $tie setPlacementStatus PLACED
        [$tie findITerm [dict get $tie_pins $value]] connect $net
        incr ties
    }
}
foreach inst $stages {
    odb::dbInst_destroy $inst
}
foreach net $dropped {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "tie buffers: [llength $stages] buffers and inverters on constant nets replaced by $ties tie cells"
