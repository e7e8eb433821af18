# ============================================================================
# kingbird.toml : sign-off configuration of the kingbird level
# ============================================================================

include = "signoff/kingbird.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/kingbird/1_synth.v"
def   = "build/kingbird/final.def"
gds   = "build/kingbird/final.gds"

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

# The bench run whose activity gives power; the power ratio script sets it
# to the idle and partial-load runs in turn.
[vars]
workload = "test=workload"

[power]
workload = "$workload"
