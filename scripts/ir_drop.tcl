# ==============================================================================
#  ir_drop.tcl
#  Static drop of both rails at a scaled load
# ==============================================================================

# Run by OpenROAD (openroad -no_init -exit) with
#   IR_DEF     the layout (the final DEF; a placed one for an estimate)
#   IR_POWER   per-instance power of the full-load workload, a table with
#              the columns instance and total_w (the power check's table)
#   IR_SCALE   load factor on that power (1.25)
#   IR_LIMIT   limit on the worst drop of each rail, percent of the supply (2.0)
#   IR_OUT     folder for the voltage tables
#   IR_PARTIAL set to 1 for an estimate on a layout whose instances are not
#              all in the table; otherwise any placed cell without a figure fails
# The drop is solved over the supply wires and vias of the DEF, with the
# technology LEF's resistances, fed from the supply pins at the six taps of
# each rail. Each instance draws its power divided by the supply voltage.
# The drop is linear in the load, so IR_SCALE scales it directly.

foreach name {IR_DEF IR_POWER IR_OUT} {
    if {![info exists env($name)]} { error "$name is not set" }
}
set scale   [expr {[info exists env(IR_SCALE)] ? $env(IR_SCALE) : 1.25}]
set limit   [expr {[info exists env(IR_LIMIT)] ? $env(IR_LIMIT) : 2.0}]
set partial [expr {[info exists env(IR_PARTIAL)] && $env(IR_PARTIAL) eq "1"}]
set supply  1.2
file mkdir $env(IR_OUT)

# ------------------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------------------

# No Liberty is read, so that the solver takes each instance's power from the
# table alone and not from a default activity.

set cells  $env(FLOW_HOME)/platforms/ihp-sg13g2
set srams  $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}

read_lef $cells/lef/sg13g2_tech.lef
read_lef $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $srams/lef/$macro.lef
}
read_def $env(IR_DEF)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
#  Load
# ------------------------------------------------------------------------------

set table [open $env(IR_POWER)]
gets $table header
set columns [split $header "\t"]
set name_column  [lsearch -exact $columns instance]
set power_column [lsearch -exact $columns total_w]
if {$name_column < 0 || $power_column < 0} { error "$env(IR_POWER) has no instance and total_w columns: $header" }
set watts [dict create]
set total_table 0.0
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    set value  [lindex $fields $power_column]
    if {![string is double -strict $value]} { error "unreadable line in $env(IR_POWER): $line" }
    dict set watts [lindex $fields $name_column] $value
    set total_table [expr {$total_table + $value}]
}
close $table

set scene   [sta::cmd_scene]
set missing 0
set total   0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [expr {$scale * [dict get $watts $name]}]
    } else {
        set power 0.0
        incr missing
        if {$missing <= 5} { puts "ir drop: no power figure for $name ([[$inst getMaster] getName])" }
    }
    psm::set_inst_power $inst $scene $power
    set total [expr {$total + $power}]
}
puts [format "ir drop: load %.2f mW (%.2f x %.2f mW in the table), %d instances without a figure" \
    [expr {1e3 * $total}] $scale [expr {1e3 * $total_table}] $missing]
if {$missing > 0 && !$partial} { error "$missing placed instances have no power figure" }

# ------------------------------------------------------------------------------
#  Rails
# ------------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set status 0
foreach net {VDD VSS} {
    # The solver takes its sources from one supply port, so the six tap pins
    # are gathered on the first port as the boxes of a single pin.
    set supply_net [$block findNet $net]
    set boxes {}
    foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            odb::dbBPin_destroy $pin
        }
    }
    if {[llength $boxes] != 6} { error "$net has [llength $boxes] tap pins, not six" }
    set tap_pin [odb::dbBPin_create [lindex [$supply_net getBTerms] 0]]
    foreach box $boxes { odb::dbBox_create $tap_pin {*}$box }
    $tap_pin setPlacementStatus FIRM

    set voltages $env(IR_OUT)/$net.voltage.csv
    file delete $voltages
    analyze_power_grid -net $net -voltage_file $voltages
    if {![file exists $voltages]} { error "no voltage table for $net" }

    # Worst drop over every instance pin of the rail
    set in [open $voltages]
    gets $in
    set worst 0.0
    set where ""
    set pins 0
    while {[gets $in line] >= 0} {
        set fields [split $line ,]
        set volts  [lindex $fields 5]
        if {![string is double -strict $volts]} { error "unreadable line in $voltages: $line" }
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        incr pins
        if {$drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0] at [lindex $fields 3] [lindex $fields 4] um"
        }
    }
    close $in
    if {$pins == 0} { error "the voltage table of $net is empty" }

    set percent [expr {100.0 * $worst / $supply}]
    set verdict [expr {$percent <= $limit ? "pass" : "FAIL"}]
    if {$percent > $limit} { set status 1 }
    puts [format "ir drop: %s worst %.1f mV, %.2f%% of %.2f V at %.2f x full load (limit %.1f%%), %s; %d pins; %s" \
        $net [expr {1e3 * $worst}] $percent $supply $scale $limit $verdict $pins $where]
}
puts "ir drop check: [expr {$status ? {FAIL} : {pass}}]"
exit $status
