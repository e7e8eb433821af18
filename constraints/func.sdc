# ==============================================================================
#  func.sdc
#  Functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

# main clock
create_clock -name clk  -period 8.0  [get_ports clk]

# AHB clock, asynchronous to clk
create_clock -name hclk -period 20.0 [get_ports hclk]

# TAP clock, asynchronous to clk
create_clock -name tck  -period 50.0 [get_ports tck]

# ------------------------------------------------------------------------------
#  Case analysis
# ------------------------------------------------------------------------------

# Test mode off, so the test clock muxes pass hclk and tck and the reset
# synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

# Scan shift off, so the clock gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# BIST enable flip-flop
set bist_enable_cell [get_cells -hierarchical -filter "full_name =~ u_regs*bist_enable*" *]
set bist_enable_pin  [get_pins -of_objects $bist_enable_cell -filter "direction == output"]

# The BIST enable flip-flop is off, so every SRAM runs from its functional
# port and the MBIST controllers' clock gates stay closed.
set_case_analysis 0 $bist_enable_pin

source constraints/common.tcl
source constraints/host_and_tap.tcl
