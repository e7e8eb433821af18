# ==============================================================================
#  scan_swap.tcl
#  Every flip-flop becomes a scan flip-flop
# ==============================================================================

# Each register is rebuilt as sg13g2_sdfrbpq_1 under its own name, place and
# region. SCE joins scan_en, and SCD takes the flop's own Q until the chains
# are stitched by location after the first global placement. A register
# without a reset gets RESET_B tied high.

set block       [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set tie_master  [[ord::get_db] findMaster sg13g2_tiehi]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_dfrbp* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped 0
set tied    0
foreach inst $flops {
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    if {[dict exists $nets Q_N] || ![dict exists $nets Q]} {
        error "scan swap: $name needs Q alone, as sg13g2_sdfrbpq_1 has"
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    [$scan findITerm SCD] connect [dict get $nets Q]

    if {![dict exists $nets RESET_B]} {
        set tie     [odb::dbInst_create $block $tie_master "${name}_reset_tie"]
        set tie_net [odb::dbNet_create $block "${name}_reset_high"]
        [$tie findITerm L_HI] connect $tie_net
        [$scan findITerm RESET_B] connect $tie_net
        if {$group ne "NULL"} {
            $group addInst $tie
        }
        incr tied
    }
    incr swapped
}

puts "scan swap: $swapped flip-flops now sg13g2_sdfrbpq_1, $tied resets tied high"
