# ==============================================================================
#  handoff_reference.tcl
#  Resolved clock references and objects of one mode
# ==============================================================================

# HANDOFF_DEF, HANDOFF_SPEF and HANDOFF_MODE name the layout, its parasitics
# and the mode. HANDOFF_OUT receives one line a variable of the mode's SDC
# whose value names layout objects, with each object as a query by full name.

source flow/libraries.tcl

read_def  $env(HANDOFF_DEF)
read_spef $env(HANDOFF_SPEF)

# ------------------------------------------------------------------------------
#  Mode constraints
# ------------------------------------------------------------------------------

# Sourced at the top level, so that the SDC's variables stay readable here.
set ::clock_tree_built 1
set before [info globals]
source constraints/$env(HANDOFF_MODE).sdc

# ------------------------------------------------------------------------------
#  Objects by name
# ------------------------------------------------------------------------------

set queries {Pin get_pins Instance get_cells Port get_ports}

set lines {}
foreach name [lsort [info globals]] {
    if {$name in $before || [array exists ::$name]} {
        continue
    }
    set words {}
    set objects 0
    foreach word [set ::$name] {
        if {[regexp {^_[0-9a-f]+_p_(Pin|Instance|Port)$} $word -> kind]} {
            lappend words "\[[dict get $queries $kind] {[get_full_name $word]}\]"
            incr objects
        } else {
            lappend words $word
        }
    }
    if {$objects} {
        lappend lines "$name\t[join $words { }]"
    }
}

set out [open $env(HANDOFF_OUT) w]
puts $out [join $lines "\n"]
close $out
puts "handoff reference: $env(HANDOFF_MODE), [llength $lines] variables"
