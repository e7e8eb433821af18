# ==============================================================================
#  reroute_nets.tcl
#  laypnr: routes the listed nets of a routed DEF again
# ==============================================================================

# Run as laypnr -exit tools/reroute_nets.tcl with REROUTE_DEF (routed DEF),
# REROUTE_NETS (nets, one a line, as scripts/route_markers.tcl lists them),
# REROUTE_SEED (the router's seed) and REROUTE_OUT (DEF written). Each listed
# net loses its wires and is routed again around the others; a net that is
# not in the design stops the script.

source flow/libraries.tcl
read_def $env(REROUTE_DEF)
set block [ord::get_db_block]

set removed 0
set in [open $env(REROUTE_NETS)]
while {[gets $in name] >= 0} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr removed }
}
close $in
puts "REROUTE removed the wires of $removed nets"

set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1
detailed_route -or_seed $env(REROUTE_SEED)
if {[check_wiring] != 0} { error "wiring faults after the reroute" }
write_def $env(REROUTE_OUT)
