# ==============================================================================
#  scan_enable_fall.tcl
#  Short scan_en branch to the falling-edge registers
# ==============================================================================

# In shift mode scan_en arrives half a period before the falling clock edge
# that the IJTAG update registers capture on, so only their clock latency is
# left for its wire. Their SCE pins leave the scan_en tree for one buffer fed
# straight from the port, placed at their centre.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set port_net  [[$block findBTerm scan_en] getNet]
set fall_pins {}
foreach pin [get_pins -of_objects [all_registers -fall_clock [all_clocks] -edge_triggered] -filter "lib_pin_name == SCE"] {
    lappend fall_pins [get_full_name $pin]
}
if {![llength $fall_pins]} {
    error "scan enable: no falling-edge register found"
}

set branch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_enable_fall]
set net    [odb::dbNet_create $block scan_enable_fall_net]
set x 0
set y 0
foreach name $fall_pins {
    lassign [split $name /] inst_name pin_name
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    $iterm disconnect
    $iterm connect $net
    set box [$inst getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
}
$branch setLocation [expr {$x / [llength $fall_pins]}] [expr {$y / [llength $fall_pins]}]
$branch setPlacementStatus PLACED
[$branch findITerm A] connect $port_net
[$branch findITerm X] connect $net
puts "scan enable: [llength $fall_pins] falling-edge registers on their own branch"
