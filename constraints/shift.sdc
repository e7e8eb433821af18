# ==============================================================================
#  shift.sdc
#  Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# Scan shift runs clk at 25 MHz.
create_clock -name clk  -period 40.0 [get_ports clk]

# hclk and tck still enter at their ports but stop at the test clock muxes
# u_hclk_mux and u_tck_mux, which pass clk to the AHB and IJTAG registers in
# test mode.
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name tck  -period 50.0 [get_ports tck]

# ------------------------------------------------------------------------------
#  Case analysis
# ------------------------------------------------------------------------------

# Test mode on, so clk reaches every register through the test clock muxes
# and the reset synchronizers are bypassed. scan_en and the BIST enable
# flip-flop are left free, since shift and capture are both timed here.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.tcl

# ------------------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------------------

set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

set_input_delay  {*}$clk_outside -max 20.0 $scan_inputs
set_input_delay  {*}$clk_outside -min 0.0  $scan_inputs
set_output_delay {*}$clk_outside -max 20.0 $scan_outputs
set_output_delay {*}$clk_outside -min 0.0  $scan_outputs

# ------------------------------------------------------------------------------
#  clk reset
# ------------------------------------------------------------------------------

# With its synchronizer bypassed, rst_n is driven by the tester in its clk cycle
# and reaches the D pin of the AHB side's clk reset synchronizer directly.
# OpenSTA counts a D pin whose only arrival has no clock as unconstrained, even
# where the rst_n bound times it, so rst_n gets clk as its reference here. That
# bound still overrides this zero delay, and hold stays unchecked.
set_input_delay {*}$clk_outside 0.0 [get_ports rst_n]

# ------------------------------------------------------------------------------
#  AHB-Lite on clk
# ------------------------------------------------------------------------------

# The AHB registers run on clk here, so the tester drives the AHB ports against
# clk with the AHB budget.
set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$clk_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$clk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$clk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$clk_outside -min 0.0 $ahb_outputs

# hresetn is released within the AHB budget, as in the functional modes, and
# bounded by the rest of the clk period. Removal is not checked, because the
# tester holds hresetn steady while it shifts and captures.
set_max_delay [expr {[get_property [get_clocks clk] period] - 9.0}] -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ------------------------------------------------------------------------------
#  IJTAG and TAP reset
# ------------------------------------------------------------------------------

# The IJTAG ports get no delay here. Test mode deselects the network (its
# select is ijtag_sel AND NOT test_mode), so no capture, shift or update
# reaches it, and with tck replaced by clk at 40 ns the falling-edge update
# stage could not hold the 20 ns budget anyway. ijtag_so is held low in test
# mode, so it has no path to time either.

# tap_rst_n reaches the tck-domain registers through the bypassed synchronizer
# and is asserted asynchronously. Its wire is bounded by one clk period and
# its hold check is dropped.
set_max_delay [get_property [get_clocks clk] period] -ignore_clock_latency -from [get_ports tap_rst_n]
set_false_path -hold -from [get_ports tap_rst_n]
