# ============================================================================
# kingbird.toml : sign-off configuration of the kingbird level
# ============================================================================

include = "signoff/kingbird.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "$results/1_synth.v"
def   = "$results/final.def"
gds   = "$results/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# The release leaves the kit's extra DRC rules out at this size, and with
# them a run on this die takes over an hour; sign-off runs as the release.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1, reset tied high) stand where a scan chain passes from one clock tree to another, as the specification's test section requires; they are transparent on the low phase of the tree they leave"

[[allow]]
what   = "unread_input"
names  = ["hburst", "hprot", "hmastlock", "htrans[0]"]
reason = "the AHB-Lite slave accepts and ignores hburst, hprot and hmastlock and serves a burst as single transfers; htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, which both get OKAY with no access (interface specification, AHB-Lite responses)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and runs every register on clk.
[[crossing]]
scheme = "static"
from   = ["rst_n", "tap_rst_n", "hresetn"]
modes  = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds every reset steady while it shifts and captures, so the resets act as static controls"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_sync.stage1", "u_rst_sync.stage2"]
modes  = ["func", "bist"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer of the clk domain"

[[crossing]]
scheme = "reset"
from   = ["tap_rst_n"]
to     = ["u_tap_rst_sync.stage1", "u_tap_rst_sync.stage2"]
modes  = ["func", "bist"]
reason = "tap_rst_n is asserted asynchronously and released through the two-stage reset synchronizer of the tck domain"

[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_ahb.state", "u_ahb.bridge_req"]
modes  = ["func", "bist"]
reason = "hresetn is asserted asynchronously and released synchronously to hclk by the system, as AHB-Lite requires, so it resets the AHB slave directly; its recovery is bounded in the constraints, and its removal is not checked, because the master drives no transfer (HTRANS IDLE) in the hclk cycle that ends at the release edge, so the slave's next state there equals its reset state and a register released one edge early takes the same value"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.bridge_req", "u_bridge.bridge_ack", "u_rst_sync.stage2"]
modes  = ["func", "bist"]
reason = "four-phase handshake between the AHB slave (hclk) and the bridge (clk), and the clk domain's reset state into hclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ijtag.g_segment[*].data_update", "u_ch0.u_mbist.done", "u_ch0.u_mbist.fail", "u_ch0.u_mbist.fail_address", "u_ch0.u_mbist.fail_memory", "u_ch1.u_mbist.done", "u_ch1.u_mbist.fail", "u_ch1.u_mbist.fail_address", "u_ch1.u_mbist.fail_memory", "u_log_mbist.done", "u_log_mbist.fail", "u_log_mbist.fail_address", "u_log_mbist.fail_memory"]
modes  = ["func", "bist"]
reason = "MBIST start, mode and select bits (tck to clk) and MBIST status (clk to tck), each bit through a two-stage synchronizer; the start bit is taken only after it was seen low, the select and mode bits are steady before start rises, and the status is steady once done is set, before the network reads it"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.bridge_addr", "u_ahb.bridge_wdata", "u_ahb.bridge_we"]
modes  = ["func", "bist"]
reason = "request payload of the four-phase handshake: the AHB slave holds it from before the request rises until the acknowledge falls, and the bridge reads it only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.bridge_rdata", "u_bridge.bridge_error"]
modes  = ["func", "bist"]
reason = "response payload of the four-phase handshake: the bridge holds it from before the acknowledge rises until the request falls, and the AHB slave reads it only behind the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "kb_carrier_loop"
text   = ["if (phase_count == 2'd2) begin"]
reason = "each table result follows its own symbol's pop about ten cycles earlier, so the phase queue never holds two entries when a pop and a push meet"

[[coverage.exclude]]
module = "kb_sincos_table"
text   = ["default : quarter_sine"]
reason = "the forward address is 0 to 255 and the backward address 1 to 256, so no address above 256 reaches the quarter table"

[[coverage.exclude]]
module = "kb_mbist"
text   = ["default: begin"]
reason = "the sequencer state has six codes in three bits and no transition leads to the two unused codes"

[[coverage.exclude]]
module = "kb_mbist"
text   = ["if (bist_error[i]) begin", "if (!failure_seen && |bist_error) begin"]
reason = "a BIST error needs a faulty memory, and no port can corrupt a memory under test because the functional and host ports are ignored while bist_enable is set. The bench in tests/mbist_fault reaches these lines with faulty SRAM models."

[[coverage.exclude]]
module = "kb_trigger"
text   = ["qual_valid[0] ? qual_event[0] : qual_event[1]", "if (log_valid[1]) begin"]
reason = "each channel's measured symbols are at least four cycles apart, so the merge queue's second entry never meets a new event of channel 0 and the log writer, at two cycles an event, never holds two events when a third arrives"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench run whose activity gives power, which the power ratio script sets
# to the idle and partial-load runs in turn, and the flow's results folder.
[vars]
workload = "test=workload"
results  = "build/kingbird"

[power]
workload = "$workload"

# Each power run of the bench prints the window of its steady state: full
# load after lock, idle after the drain, partial load after lock on channel 0.
# Outside it lie reset, configuration and the memory reads that check a run.
from_ns = "power_from_ns"
to_ns   = "power_to_ns"
