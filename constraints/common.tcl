# ==============================================================================
#  common.tcl
#  Environment and clk port budgets shared by every mode
# ==============================================================================

# Sourced by each mode's SDC after its clocks and case analysis.

# ------------------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {hclk tck}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load         0.020                         [all_outputs]

# ------------------------------------------------------------------------------
#  Uncertainty and derates
# ------------------------------------------------------------------------------

set_clock_uncertainty -setup 0.240 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
#  clk interfaces
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# sample inputs
set sample_inputs [get_ports {ch0_in_* ch1_in_*}]
set_input_delay {*}$clk_outside -max 3.2 $sample_inputs
set_input_delay {*}$clk_outside -min 0.0 $sample_inputs

# trigger output
set trigger_outputs [get_ports {trig_valid trig_event[*]}]
set_output_delay {*}$clk_outside -max 4.0 $trigger_outputs
set_output_delay {*}$clk_outside -min 0.0 $trigger_outputs

# test mode
set_input_delay {*}$clk_outside -max 20.0 [get_ports test_mode]
set_input_delay {*}$clk_outside -min 0.0  [get_ports test_mode]

# ------------------------------------------------------------------------------
#  clk reset
# ------------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the two-stage
# synchronizer (bypassed in test mode), so it has no clock of its own. Its
# wire is bounded by one clk period and its hold check is dropped.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
