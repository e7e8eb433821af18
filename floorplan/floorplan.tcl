# ==============================================================================
#  floorplan.tcl
#  Outline, macro rows, keep-outs, pins and channel regions
# ==============================================================================

# Run on the linked netlist. Every macro, port and channel is found by query on
# its instance or port name, so the script follows the RTL's hierarchy.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
#  Outline
# ------------------------------------------------------------------------------

# A 3:2 rectangle, wider than tall, sized in the plan for 62% utilization.
set die_width   2760.0
set die_height  [expr {$die_width * 2.0 / 3.0}]
set core_margin 20.16

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site      CoreSite

set core [$block getCoreArea]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]
set centre_line [expr {$die_height / 2.0}]

# ------------------------------------------------------------------------------
#  Tracks
# ------------------------------------------------------------------------------

# The cells' pins sit on a 0.48 um grid across and 0.42 um along the rows, so
# the lower metals take those pitches in place of the LEF's.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1

# ------------------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------------------

proc find_macro {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "*${path}*" [$inst getName]] && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros match $path"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Every SRAM has all its signal pins on the lower edge of its R0 view, so R0
# faces the pins south and MX faces them north. pin_edge records the side of
# each placed macro for its keep-out.
set macro_keepout_pins  30.0
set macro_keepout_other 10.0
set macro_pin_edge      [dict create]

proc place_sram {inst x y orientation} {
    global macro_pin_edge
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    dict set macro_pin_edge [$inst getName] [expr {$orientation eq "MX" ? "north" : "south"}]
}

# History banks, one row a channel along its outer edge, west to east in the
# order the data reaches them.
set history_banks {u_raw0 u_raw1 u_sym_interp u_sym_equalized u_sym_measure}
set bank_gap      40.0

lassign [macro_size [find_macro "u_ch0*u_raw0*u_macro"]] bank_width bank_height
set bank_pitch [expr {$bank_width + $bank_gap}]

set column 0
foreach bank $history_banks {
    set x [expr {$core_left + $column * $bank_pitch}]
    place_sram [find_macro "u_ch1*${bank}*u_macro"] $x [expr {$core_top - $bank_height}] R0
    place_sram [find_macro "u_ch0*${bank}*u_macro"] $x $core_bottom MX
    incr column
}

# Tap stores and limit tables stand back to back on the centre line, channel 1
# above facing north and channel 0 below facing south. The tap stores sit under
# the middle of the equalizer's span and the limit tables under the measure
# banks.
set centre_gap [expr {2.0 * $macro_keepout_other}]

lassign [macro_size [find_macro "u_ch0*u_tap_store*u_macro"]] tap_width tap_height
set tap_left [expr {$core_left + 3.0 * $bank_pitch - $bank_gap / 2.0 - $tap_width / 2.0}]
place_sram [find_macro "u_ch1*u_tap_store*u_macro"] $tap_left [expr {$centre_line + $centre_gap / 2.0}] MX
place_sram [find_macro "u_ch0*u_tap_store*u_macro"] $tap_left [expr {$centre_line - $centre_gap / 2.0 - $tap_height}] R0

lassign [macro_size [find_macro "u_ch0*u_limit_table*u_macro"]] limit_width limit_height
set limit_left [expr {$core_left + 4.0 * $bank_pitch + $bank_width / 2.0 - $limit_width / 2.0}]
place_sram [find_macro "u_ch1*u_limit_table*u_macro"] $limit_left [expr {$centre_line + $centre_gap / 2.0}] MX
place_sram [find_macro "u_ch0*u_limit_table*u_macro"] $limit_left [expr {$centre_line - $centre_gap / 2.0 - $limit_height}] R0

# The event log stands on the centre line at the east, leaving a strip beside
# the east edge for the trigger's output registers.
set trigger_strip 80.0

lassign [macro_size [find_macro "u_trigger*u_event_log*u_macro"]] log_width log_height
set log_left [expr {$core_right - $trigger_strip - $log_width}]
place_sram [find_macro "u_trigger*u_event_log*u_macro"] $log_left [expr {$centre_line - $log_height / 2.0}] R0

# Rows end 10 um short of each macro. A rail that reached the macro edge got
# a stacked via under a TopMetal1 strap there, beside the SRAM grid's own
# via to the same strap, and the two cut arrays overlapped.
cut_rows -halo_width_x $macro_keepout_other -halo_width_y $macro_keepout_other -row_min_width 60.0

# ------------------------------------------------------------------------------
#  Keep-outs
# ------------------------------------------------------------------------------

proc clip_to_core {box} {
    global core_left core_bottom core_right core_top
    lassign $box x0 y0 x1 y1
    return [list [expr {max($x0, $core_left)}] [expr {max($y0, $core_bottom)}] \
                 [expr {min($x1, $core_right)}] [expr {min($y1, $core_top)}]]
}

dict for {name edge} $macro_pin_edge {
    set box [[[$block findInst $name] getBBox] getBox]
    set x0 [expr {[microns [$box xMin]] - $macro_keepout_other}]
    set x1 [expr {[microns [$box xMax]] + $macro_keepout_other}]
    if {$edge eq "south"} {
        set y0 [expr {[microns [$box yMin]] - $macro_keepout_pins}]
        set y1 [expr {[microns [$box yMax]] + $macro_keepout_other}]
    } else {
        set y0 [expr {[microns [$box yMin]] - $macro_keepout_other}]
        set y1 [expr {[microns [$box yMax]] + $macro_keepout_pins}]
    }
    create_blockage -region [clip_to_core [list $x0 $y0 $x1 $y1]]
}

# Channels between neighbouring banks carry wires to the macros' corners, so
# global placement leaves them empty and only repair cells may enter.
for {set column 1} {$column < [llength $history_banks]} {incr column} {
    set x0 [expr {$core_left + $column * $bank_pitch - $bank_gap + $macro_keepout_other}]
    set x1 [expr {$x0 + $bank_gap - 2.0 * $macro_keepout_other}]
    create_blockage -soft -region [list $x0 [expr {$core_top - $bank_height - $macro_keepout_pins}] $x1 $core_top]
    create_blockage -soft -region [list $x0 $core_bottom $x1 [expr {$core_bottom + $bank_height + $macro_keepout_pins}]]
}

# The channel between the limit tables and the event log is narrow too.
set x0 [expr {$limit_left + $limit_width + $macro_keepout_other}]
set x1 [expr {$log_left - $macro_keepout_other}]
create_blockage -soft -region [list $x0 [expr {$centre_line - $log_height / 2.0}] $x1 [expr {$centre_line + $log_height / 2.0}]]

# ------------------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------------------

# Ports in the listed order from pin_start along the edge, one pin_pitch apart.
# Buses are given by name and run from bit 0 up.
proc place_pin_row {ports edge start pitch} {
    global die_width die_height
    set layer [expr {$edge in {west east} ? "Metal3" : "Metal2"}]
    set position $start
    foreach port $ports {
        set bits [lsort -dictionary -unique [lmap term [get_ports -quiet [list $port ${port}\[*\]]] {get_full_name $term}]]
        if {![llength $bits]} {
            error "floorplan: no port $port"
        }
        foreach bit $bits {
            switch $edge {
                west  { set location [list 0.0 $position] }
                east  { set location [list $die_width $position] }
                south { set location [list $position 0.0] }
                north { set location [list $position $die_height] }
            }
            place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
            set position [expr {$position + $pitch}]
        }
    }
}

set pin_pitch     2.52
set pin_pitch_neg [expr {-$pin_pitch}]

# clock and reset, lowest on the west edge just above the south bank row
set clock_pins_bottom [expr {$core_bottom + $bank_height + $macro_keepout_pins + 10.0}]
place_pin_row {clk rst_n} west $clock_pins_bottom $pin_pitch

# sample inputs, mirrored about the centre line
place_pin_row {ch1_in_valid ch1_in_i ch1_in_q} west [expr {$centre_line + 10.0}] $pin_pitch
place_pin_row {ch0_in_valid ch0_in_i ch0_in_q} west [expr {$centre_line - 10.0}] $pin_pitch_neg

# trigger output
set trigger_pins 42
place_pin_row {trig_valid trig_event} east [expr {$centre_line - $trigger_pins * $pin_pitch / 2.0}] $pin_pitch

# AHB at the east end of the north edge, clear of the last power spine
set east_pins_start [expr {5.0 * $die_width / 6.0 + 60.0}]
place_pin_row {
    hclk hresetn hsel htrans hwrite hsize hburst hprot hmastlock haddr hready hwdata
    hreadyout hresp hrdata
} north $east_pins_start 2.88

# test access at the east end of the south edge
place_pin_row {
    test_mode scan_en scan_in scan_out
    tck tap_rst_n ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si ijtag_so
} south $east_pins_start 2.88

# ------------------------------------------------------------------------------
#  SRAM port regions
# ------------------------------------------------------------------------------

# The 512x32 macro's clock-to-output leaves about 0.6 ns for the read data's
# wire, so each wrapper's registers are held to a band just outside the
# keep-out in front of its macro's pins.
set port_band_depth 60.0
set port_bands      {}

dict for {name edge} $macro_pin_edge {
    set wrapper [string range $name 0 end-[string length ".u_macro"]]
    set box [[[$block findInst $name] getBBox] getBox]
    if {$edge eq "south"} {
        set y1 [expr {[microns [$box yMin]] - $macro_keepout_pins}]
        set y0 [expr {$y1 - $port_band_depth}]
    } else {
        set y0 [expr {[microns [$box yMax]] + $macro_keepout_pins}]
        set y1 [expr {$y0 + $port_band_depth}]
    }
    lappend port_bands [list [microns [$box xMin]] $y0 [microns [$box xMax]] $y1]
    set region [odb::dbRegion_create $block $wrapper]
    odb::dbBox_create $region [$box xMin] [expr {round($y0 * $dbu)}] [$box xMax] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $wrapper]
    foreach inst [$block getInsts] {
        if {[string match "${wrapper}.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
}

# ------------------------------------------------------------------------------
#  Channel regions
# ------------------------------------------------------------------------------

# Each channel's cells are held to its half of the core, so that the two
# mirror each other about the centre line. Regions are closed to other cells,
# so the east end, from the event log to the east edge, is left whole to the
# shared units: the AHB slave by its pins in the north, the test access by
# its pins in the south, and the trigger, bridge and registers between them.
# One strip keeps each of these units in one piece.
set shared_west [expr {$log_left - $macro_keepout_other}]

set channel_boxes [dict create \
    u_ch1 [list [list $core_left $centre_line $shared_west $core_top]] \
    u_ch0 [list [list $core_left $core_bottom $shared_west $centre_line]]]

# A box less the holes that cut it, as boxes in slabs between the holes'
# lower and upper edges. The placer takes each site for one region only.
proc subtract_boxes {box holes} {
    lassign $box x0 y0 x1 y1
    set edges [list $y0 $y1]
    foreach hole $holes {
        foreach y [list [lindex $hole 1] [lindex $hole 3]] {
            if {$y > $y0 && $y < $y1} {
                lappend edges $y
            }
        }
    }
    set edges [lsort -real -unique $edges]
    set pieces {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $low && $hy1 >= $high && $hx1 > $x0 && $hx0 < $x1} {
                lappend cuts [list [expr {max($hx0, $x0)}] [expr {min($hx1, $x1)}]]
            }
        }
        set left $x0
        foreach cut [lsort -real -index 0 $cuts] {
            if {[lindex $cut 0] > $left} {
                lappend pieces [list $left $low [lindex $cut 0] $high]
            }
            set left [expr {max($left, [lindex $cut 1])}]
        }
        if {$left < $x1} {
            lappend pieces [list $left $low $x1 $high]
        }
    }
    return $pieces
}

dict for {channel boxes} $channel_boxes {
    set region [odb::dbRegion_create $block $channel]
    foreach box [concat {*}[lmap whole $boxes {subtract_boxes $whole $port_bands}]] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region \
            [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    }
    set group [odb::dbGroup_create $region $channel]
    set members 0
    foreach inst [$block getInsts] {
        if {[string match "${channel}\[./\]*" [$inst getName]] && ![[$inst getMaster] isBlock] && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr members
        }
    }
    puts "floorplan: region $channel holds $members cells"
}
