# ==============================================================================
#  block_picture_dump.tcl
#  Shapes of a routed DEF for the block picture
# ==============================================================================

# Run by OpenROAD with BLOCK_PICTURE_DEF, the routed DEF, and
# BLOCK_PICTURE_SHAPES, the text file that scripts/block_picture.py draws.
# Coordinates are in DEF units.

foreach name {BLOCK_PICTURE_DEF BLOCK_PICTURE_SHAPES} {
    if {![info exists env($name)]} { error "$name is not set" }
}

set cells $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
    read_lef $srams/lef/$macro.lef
}
read_def $env(BLOCK_PICTURE_DEF)

set block [ord::get_db_block]
set out   [open $env(BLOCK_PICTURE_SHAPES) w]

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# ------------------------------------------------------------------------------
#  Outline and instances
# ------------------------------------------------------------------------------

puts $out "units [$block getDbUnitsPerMicron]"
puts $out "die [box_text [$block getDieArea]]"

# Fillers and antenna diodes carry no function.
set counts [dict create macro 0 cell 0 supply 0 clock 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type   [$master getType]
    if {$type in {CORE_SPACER CORE_ANTENNACELL}} {
        continue
    }
    if {[$master isBlock]} {
        puts $out "macro [$inst getName] [$master getName] [box_text [$inst getBBox]]"
        dict incr counts macro
    } else {
        puts $out "cell [$inst getName] [box_text [$inst getBBox]]"
        dict incr counts cell
    }
}

# ------------------------------------------------------------------------------
#  Supply wires on TopMetal1
# ------------------------------------------------------------------------------

foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                continue
            }
            if {[[$sbox getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            puts $out "supply [$net getName] [box_text $sbox]"
            dict incr counts supply
        }
    }
}

# ------------------------------------------------------------------------------
#  Clock trunk
# ------------------------------------------------------------------------------

# The trunk runs from the clk port to the root on nets with a non-default
# rule. Walk it from the port through the buffers, which have one output.
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "block picture: no clk port"
}
puts $out "pin clk [box_text [[lindex [$clock_port getBPins] 0] getBBox]]"

set paths  [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]

set net [$clock_port getNet]
while {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "block picture: clock net [$net getName] is not routed"
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $pshape]} {
            set shape [$pshape cget -shape]
            if {![$shape isVia]} {
                puts $out "clock [$net getName] [box_text [$shape getBox]]"
                dict incr counts clock
            }
        }
    }

    set next "NULL"
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match "*_buf_*" [[$inst getMaster] getName]]} {
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                set next [$output getNet]
            }
        }
    }
    set net $next
}

close $out
puts "block picture shapes: [dict get $counts macro] macros, [dict get $counts cell] cells,\
      [dict get $counts supply] supply wires, [dict get $counts clock] clock wires"
