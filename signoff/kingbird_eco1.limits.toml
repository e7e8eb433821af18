# Kingbird-MQT sign-off limits of the release 1.1 ECO level, the same as release 1.0
kind = "block"
kit = "ihp-sg13g2"

# planned size 105,000 cells; the bar is twice the estimate
cells = 210000

# 2% static drop at 1.25 times full-load power is 1.6% at full-load power
[limits]
ir_drop_pct = 1.6

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

# clocks by mode
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 8.0

[[timing.clock]]
name = ["hclk"]
modes = ["func", "shift", "bist"]
period_ns = 20.0

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "bist"]
period_ns = 50.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.24]

# port budgets by interface
[[timing.port]]
name = ["ch*_in_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["trig_*"]
modes = ["func", "shift", "bist"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready", "hwdata", "hrdata", "hreadyout", "hresp"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# the IJTAG network is deselected in shift, where tck is replaced by clk
[[timing.port]]
name = ["ijtag_*"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["test_mode"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput and trigger latency, from the testbench's FIGURE lines
[[goal]]
figure = "bench_cycles_per_symbol"
max = 8.0

[[goal]]
figure = "bench_max_trigger_latency_cycles"
max = 24

# outline fixed at RTL freeze: 2,760 x 1,840 um, 3:2, routed cells at 62%
[[goal]]
figure = "die_area_um2"
min = 5078399
max = 5078401

# supply taps fixed by the chip: three on the south edge and three on the
# north edge at x = W/6, W/2 and 5W/6, VDD 20 um west and VSS 20 um east of each
[power]
sources.VDD = [
    ["TopMetal1",  440.0,    5.0], ["TopMetal1", 1360.0,    5.0], ["TopMetal1", 2280.0,    5.0],
    ["TopMetal1",  440.0, 1835.0], ["TopMetal1", 1360.0, 1835.0], ["TopMetal1", 2280.0, 1835.0],
]
sources.VSS = [
    ["TopMetal1",  480.0,    5.0], ["TopMetal1", 1400.0,    5.0], ["TopMetal1", 2320.0,    5.0],
    ["TopMetal1",  480.0, 1835.0], ["TopMetal1", 1400.0, 1835.0], ["TopMetal1", 2320.0, 1835.0],
]
