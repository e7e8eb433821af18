# ==============================================================================
#  7_1_eco.tcl
#  Single acquisition mapped onto release 1.0 spare cells
# ==============================================================================

# Reads the release 1.0 final database of BASE_RESULTS and writes the edited
# netlist to RESULTS, with every net whose pins change unrouted and listed in
# 7_1_eco_nets.txt. No cell is added, removed, moved or resized.
source flow/libraries.tcl

read_db $env(BASE_RESULTS)/final.odb

set block [ord::get_db_block]
set touched [dict create]
set created [dict create]
set used_spares [dict create]

# ------------------------------------------------------------------------------
#  Edits
# ------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# A net of release 1.0 is used only where its driver is the cell that was
# read off that database and it has room under the fanout limit of 8.
proc existing {name driver_master {added 1}} {
    set net [find_net $name]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[[$iterm getInst] getMaster] getName]
        } else {
            incr loads
        }
    }
    if {$drivers ne [list $driver_master]} {
        error "eco: net $name is driven by {$drivers}, not $driver_master"
    }
    if {$loads + $added > 8} {
        error "eco: net $name has $loads loads and takes $added more"
    }
    return $name
}

# Moves an instance pin onto a net, made if it is new. Both nets are
# routed again whole.
proc join_pin {inst_name pin_name net_name} {
    set iterm [[find_inst $inst_name] findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "eco: no pin $pin_name on $inst_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
        dict set ::created $net_name 1
    }
    $iterm connect $net
    dict set ::touched $net_name 1
    if {[string match spare_* $inst_name]} {
        dict set ::used_spares $inst_name [[[find_inst $inst_name] getMaster] getName]
    }
}

# A spare gate: output net first, then the input pins and their nets.
proc spare {inst_name output_net args} {
    set output_pin [expr {[string match *mux2* $inst_name] ? "X" : "Y"}]
    join_pin $inst_name $output_pin $output_net
    foreach {pin net} $args {
        join_pin $inst_name $pin $net
    }
}

# A spare flip-flop on the functional clock tree, the synchronized reset and
# the scan enable, placed in a chain by its scan input.
proc spare_flop {inst_name q d clock reset scan_enable scan_in} {
    join_pin $inst_name Q $q
    join_pin $inst_name D $d
    join_pin $inst_name CLK $clock
    join_pin $inst_name RESET_B $reset
    join_pin $inst_name SCE $scan_enable
    join_pin $inst_name SCD $scan_in
}

# ------------------------------------------------------------------------------
#  Queue head and address decodes
# ------------------------------------------------------------------------------

# The queue head's valid bit runs on Metal5 and TopMetal1, which the change
# keeps, so it cannot gain a load. The RTL's second copy (head_valid_copy) is
# a spare flip-flop beside it, loaded from the same next state (queue_valid[1]
# or either qualified event), and drives both register units. It joins clk
# leaf 143 and chain 11 after rb_rdata[20] of the global registers, on the
# same leaf.
set group spare_shared_00
set queue_next_1  [existing {u_trigger.queue_valid[1]} sg13g2_sdfrbpq_1]
set qualified_0_q [existing {u_trigger.qual_valid[0]} sg13g2_sdfrbpq_1]
set qualified_1_q [existing {u_trigger.qual_valid[1]} sg13g2_sdfrbpq_1]
spare ${group}_nor2_2_1  eco_queue_fill_n A $queue_next_1 B $qualified_0_q
spare ${group}_inv_2_2   eco_qualified_1_n A $qualified_1_q
spare ${group}_nand2_2_1 eco_queue_valid_next A eco_queue_fill_n B eco_qualified_1_n

set clock    [existing clknet_leaf_143_clock_root_net sg13g2_buf_4]
set reset    [existing net33840 sg13g2_buf_1]
set shift    [existing net27029 sg13g2_buf_1]
set chain_in [existing _0533_ sg13g2_sdfrbpq_1]
spare_flop ${group}_sdfrbpq_1_1 eco_queue_valid eco_queue_valid_next $clock $reset $shift $chain_in
join_pin {u_regs.rb_rdata[22]$_DFF_PP0_} SCD eco_queue_valid
spare ${group}_inv_2_3 eco_queue_valid_n A eco_queue_valid

# The channel bit (queue_event[81], 1 for channel 1) is taken inverted
# beside its flip-flop, whose own nets start the slowest paths into the
# freeze index, and a load of a millimetre there cost 60 ps.
set queue_channel_n [existing net3946 sg13g2_inv_2]
spare spare_shared_02_inv_2_1 eco_queue_channel   A $queue_channel_n
spare spare_shared_02_inv_2_2 eco_queue_channel_n A eco_queue_channel

# lower address byte decodes of CONTROL (0x00) and STATUS (0x2C), and the
# inverted write data bit 6. The STATUS decode is a NOR3 output with a
# millimetre of wire already, so a spare inverter beside it drives both
# channels.
set control_select [existing net43494 sg13g2_buf_1 2]
set status_select  [existing _1166_ sg13g2_nor3_1]
set write_data_6_n [existing net37521 sg13g2_inv_1 2]
spare spare_shared_00_inv_2_4 eco_status_select_n A $status_select

# ------------------------------------------------------------------------------
#  Channel 0
# ------------------------------------------------------------------------------

# Group 06 of channel 0 lies beside the channel's register unit.
set group spare_ch0_06
set single eco_ch0_single
set fired  eco_ch0_fired

# single: CONTROL[6], written with the other CONTROL bits
set control_write [existing net39634 sg13g2_inv_1]
spare ${group}_inv_2_2  eco_ch0_write_data_6 A $write_data_6_n
spare ${group}_mux2_2_1 eco_ch0_single_next A0 $single A1 eco_ch0_write_data_6 S $control_write

# fired: set by the channel's history event while single is 1, cleared by
# the arm rise and rearm strobes, which win
set arm_rise [existing u_ch0._0665_ sg13g2_sdfrbpq_1]
set rearm    [existing u_ch0._0676_ sg13g2_sdfrbpq_1]
spare ${group}_nand2_2_1 eco_ch0_event_n      A $single B eco_queue_channel_n
spare ${group}_nor2_2_1  eco_ch0_fired_set    A eco_ch0_event_n B eco_queue_valid_n
spare ${group}_nor2_2_2  eco_ch0_fired_keep_n A $fired B eco_ch0_fired_set
spare ${group}_nor2_2_3  eco_ch0_clear_n      A $arm_rise B $rearm
spare ${group}_inv_2_1   eco_ch0_clear        A eco_ch0_clear_n
spare ${group}_nor2_2_4  eco_ch0_fired_next   A eco_ch0_fired_keep_n B eco_ch0_clear

# hold to the qualifier, with one repeater on the way
spare ${group}_nand2_2_2 eco_ch0_hold_n A $single B $fired
spare spare_ch0_16_inv_2_1 eco_ch0_hold A eco_ch0_hold_n

# The flip-flops join clk leaf 28 and chain 13 after cfg_avg_limit[3], which
# is on the same leaf, so the shift path has no skew.
set clock    [existing clknet_leaf_28_clock_root_net sg13g2_buf_2 2]
set reset    [existing net12787 sg13g2_buf_1 2]
set shift    [existing net37388 sg13g2_inv_1 2]
set chain_in [existing u_ch0._0004_ sg13g2_sdfrbpq_1]
spare_flop ${group}_sdfrbpq_1_1 $single eco_ch0_single_next $clock $reset $shift $chain_in
spare_flop ${group}_sdfrbpq_1_2 $fired  eco_ch0_fired_next  $clock $reset $shift $single
join_pin {u_ch0.u_config.cfg_burst_len[7]$_DFFE_PP0P_} SCD $fired

# Constants come from a tie net of the group that keeps other loads, so no
# tie cell gains a pin.

# read back: CONTROL[6] into the A2 term of rb_rdata[6], STATUS[4] into that
# of rb_rdata[4]; each term is low where its bit reads 1
set read_6 [existing u_ch0.u_config._0107_ sg13g2_a21oi_1 0]
spare ${group}_nand2_2_3 eco_ch0_control_read_n A $single B $control_select
spare ${group}_mux2_2_2  eco_ch0_read_6 A0 ${group}_low_2 A1 $read_6 S eco_ch0_control_read_n
join_pin u_ch0.u_config._0906_ A2 eco_ch0_read_6

set read_4 [existing u_ch0.u_config._0365_ sg13g2_a221oi_1 0]
spare spare_ch0_05_inv_2_1  eco_ch0_fired_n     A $fired
spare spare_ch0_05_nor2_2_1 eco_ch0_status_read A eco_ch0_fired_n B eco_status_select_n
spare spare_ch0_05_mux2_2_1 eco_ch0_read_4 A0 $read_4 A1 spare_ch0_05_low_4 S eco_ch0_status_read
join_pin u_ch0.u_config._1141_ A2 eco_ch0_read_4

# ------------------------------------------------------------------------------
#  Channel 1
# ------------------------------------------------------------------------------

set group spare_ch1_06
set single eco_ch1_single
set fired  eco_ch1_fired

set control_write [existing net39672 sg13g2_inv_2]
spare ${group}_inv_2_3  eco_ch1_write_data_6 A $write_data_6_n
spare ${group}_mux2_2_1 eco_ch1_single_next A0 $single A1 eco_ch1_write_data_6 S $control_write

set arm_rise [existing u_ch1._0665_ sg13g2_sdfrbpq_2]
set rearm    [existing u_ch1._0676_ sg13g2_sdfrbpq_1]
spare ${group}_nand2_2_1 eco_ch1_event_n      A $single B eco_queue_channel
spare ${group}_nor2_2_1  eco_ch1_fired_set    A eco_ch1_event_n B eco_queue_valid_n
spare ${group}_nor2_2_2  eco_ch1_fired_keep_n A $fired B eco_ch1_fired_set
spare ${group}_nor2_2_3  eco_ch1_clear_n      A $arm_rise B $rearm
spare ${group}_inv_2_1   eco_ch1_clear        A eco_ch1_clear_n
spare ${group}_nor2_2_4  eco_ch1_fired_next   A eco_ch1_fired_keep_n B eco_ch1_clear

spare ${group}_nand2_2_2 eco_ch1_hold_n A $single B $fired
spare spare_shared_00_inv_2_1 eco_ch1_hold A eco_ch1_hold_n

# clk leaf 66 and chain 8 after cfg_avg_limit[8], on the same leaf
set clock    [existing clknet_leaf_66_clock_root_net sg13g2_buf_2 2]
set reset    [existing net31824 sg13g2_buf_1 2]
set shift    [existing net25944 sg13g2_buf_1 2]
set chain_in [existing u_ch1._0009_ sg13g2_sdfrbpq_1]
spare_flop ${group}_sdfrbpq_1_1 $single eco_ch1_single_next $clock $reset $shift $chain_in
spare_flop ${group}_sdfrbpq_1_2 $fired  eco_ch1_fired_next  $clock $reset $shift $single
join_pin {u_ch1.u_config.cfg_avg_limit[9]$_DFFE_PP1P_} SCD $fired

# rb_rdata[6] of channel 1 is the AND of the enable and a NAND of low terms:
# the new term is ORed into that NAND's output
set read_6 [existing u_ch1.u_config._0399_ sg13g2_nand3_1 0]
spare ${group}_nand2_2_3 eco_ch1_control_read_n A $single B $control_select
spare ${group}_inv_2_2   eco_ch1_read_6_terms_n A $read_6
spare ${group}_nand2_2_4 eco_ch1_read_6 A eco_ch1_read_6_terms_n B eco_ch1_control_read_n
join_pin u_ch1.u_config._0977_ A eco_ch1_read_6

set read_4 [existing u_ch1.u_config._0306_ sg13g2_a221oi_1 0]
spare spare_ch1_05_inv_2_1  eco_ch1_fired_n     A $fired
spare spare_ch1_05_nor2_2_1 eco_ch1_status_read A eco_ch1_fired_n B eco_status_select_n
spare spare_ch1_05_mux2_2_1 eco_ch1_read_4 A0 $read_4 A1 spare_ch1_05_low_4 S eco_ch1_status_read
join_pin u_ch1.u_config._1110_ A2 eco_ch1_read_4

# ------------------------------------------------------------------------------
#  Qualifier
# ------------------------------------------------------------------------------

# The hold clears qual_valid's next state; events already qualified go on.
set qualified_0 [existing u_trigger._0397_ sg13g2_a21oi_1]
spare spare_shared_02_mux2_2_1 eco_ch0_qualified A0 $qualified_0 A1 spare_shared_02_low_3 S eco_ch0_hold
join_pin {u_trigger.qual_valid[0]$_DFF_PP0_} D eco_ch0_qualified

set qualified_1 [existing u_trigger._0441_ sg13g2_a21oi_1]
spare spare_shared_00_mux2_2_1 eco_ch1_qualified A0 $qualified_1 A1 spare_shared_00_low_4 S eco_ch1_hold
join_pin {u_trigger.qual_valid[1]$_DFF_PP0_} D eco_ch1_qualified

# ------------------------------------------------------------------------------
#  Revision
# ------------------------------------------------------------------------------

# ID[0] reads 1: the ID select, already gated by the request, clears the A2
# term of the global rb_rdata[0].
set id_select [existing net7681 sg13g2_buf_1]
set read_0    [existing u_regs._059_ sg13g2_a22oi_1 0]
spare spare_shared_02_mux2_2_2 eco_id_read_0 A0 $read_0 A1 spare_shared_02_low_3 S $id_select
join_pin u_regs._242_ A2 eco_id_read_0

# ------------------------------------------------------------------------------
#  Pin access
# ------------------------------------------------------------------------------

# A spare's output was left open in release 1.0, and a Metal2 wire of
# another net was routed over the Q pin of channel 1's single flip-flop,
# which then has no access point. That net (Metal2 and Metal3 only) is
# routed again with the change.
foreach name {u_ch1.u_config._0033_} {
    find_net $name
    dict set touched $name 1
}

# ------------------------------------------------------------------------------
#  Nets to route
# ------------------------------------------------------------------------------

# Every net of the change is routed again whole on Metal2 to Metal4, so none
# of release 1.0 may have wires above Metal4, which the change keeps.
set held_layers {Metal5 TopVia1 TopMetal1}

proc wire_layers {net} {
    set layers {}
    set iterator [odb::new_dbWireShapeItr]
    set shape    [odb::new_dbShape]
    odb::dbWireShapeItr_begin $iterator [$net getWire]
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[odb::dbShape_isVia $shape]} {
            set via [odb::dbShape_getTechVia $shape]
            if {$via ne "NULL"} {
                lappend layers [[$via getTopLayer] getName]
            }
        } else {
            lappend layers [[odb::dbShape_getTechLayer $shape] getName]
        }
    }
    return [lsort -unique $layers]
}

set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        set high {}
        foreach layer [wire_layers $net] {
            if {$layer in $held_layers} {
                lappend high $layer
            }
        }
        if {[llength $high] > 0} {
            error "eco: net $name has wires on $high, which the change keeps"
        }
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}

set out [open $env(RESULTS)/7_1_eco_nets.txt w]
puts $out [join [lsort [dict keys $touched]] \n]
close $out

set out [open $env(RESULTS)/7_1_eco_spares.txt w]
dict for {name master} $used_spares {
    puts $out "$master $name"
}
close $out

set kinds [dict create]
dict for {name master} $used_spares {
    dict incr kinds $master
}
puts "eco: [dict size $used_spares] spares used ([join [lmap {master count} $kinds {list $count $master}] {, }])"
puts "eco: [dict size $touched] nets touched: [dict size $created] new, $rerouted of release 1.0 lose their wires"

write_db  $env(RESULTS)/7_1_eco.odb
write_def $env(RESULTS)/7_1_eco.def
