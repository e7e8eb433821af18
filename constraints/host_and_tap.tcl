# ==============================================================================
#  host_and_tap.tcl
#  AHB, IJTAG and their crossings in func and bist
# ==============================================================================

# Sourced by func.sdc and bist.sdc after common.tcl. In shift mode hclk and tck
# are replaced by clk, so none of this applies there.

# ------------------------------------------------------------------------------
#  AHB-Lite (hclk)
# ------------------------------------------------------------------------------

set hclk_outside [at_mean_arrival hclk]

set ahb_inputs  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]

set_input_delay  {*}$hclk_outside -max 9.0 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_outside -max 9.0 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0.0 $ahb_outputs

# hresetn is released synchronously to hclk by the system, within the AHB
# budget, and the hclk logic uses it without a synchronizer. It has no port
# budget of its own, so its wire and the recovery check are bounded by the
# rest of the hclk period. Removal is not checked. The master drives no
# transfer in the cycle that ends at the release edge (HTRANS is IDLE during
# reset), so the AHB slave's next state there equals its reset state, and a
# register released one edge early takes the same value.
set_max_delay [expr {[get_property [get_clocks hclk] period] - 9.0}] -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# ------------------------------------------------------------------------------
#  IJTAG (tck)
# ------------------------------------------------------------------------------

set tck_outside [at_mean_arrival tck]

set ijtag_inputs [get_ports {ijtag_sel ijtag_ce ijtag_se ijtag_ue ijtag_si}]

set_input_delay  {*}$tck_outside -max 20.0 $ijtag_inputs
set_input_delay  {*}$tck_outside -min 0.0  $ijtag_inputs
set_output_delay {*}$tck_outside -max 20.0 [get_ports ijtag_so]
set_output_delay {*}$tck_outside -min 0.0  [get_ports ijtag_so]

# tap_rst_n is asserted asynchronously and released through the tck reset
# synchronizer, so it has no clock of its own. Its wire is bounded by one tck
# period and its hold check is dropped.
set_max_delay [get_property [get_clocks tck] period] -ignore_clock_latency -from [get_ports tap_rst_n]
set_false_path -hold -from [get_ports tap_rst_n]

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

set crossing_bound [get_property [get_clocks clk] period]

# The AHB bridge is a four-phase handshake with synchronized request and
# acknowledge, and its payload is held stable until the far side has seen the
# request. Each way is bounded by one clk period, so that every bit arrives
# within one cycle of the receiving side, and hold is not checked.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The MBIST start, mode and status bits cross between tck and clk through
# synchronizers with the same handshake rule, and are bounded alike.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
