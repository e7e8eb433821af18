# ==============================================================================
#  flow.mk
#  Rules from synthesis through placement
# ==============================================================================

include tools/flow.mk

RESULTS     ?= build/kingbird
EQ_TAPS     ?= default
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
LOGS        := $(RESULTS)/logs

export RESULTS

.PHONY: synth floorplan place early check-floorplan

synth:     $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.def
place:     $(RESULTS)/3_place.def

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

$(RESULTS)/1_synth.v: design.json $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(LOGS)
	$(SYNTH_RUN) $(RESULTS) $(EQ_TAPS) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(LOGS)/1_synth.log

# ------------------------------------------------------------------------------
#  Floorplan, scan swap and power grid
# ------------------------------------------------------------------------------

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_synth.v flow/2_floorplan.tcl flow/libraries.tcl flow/scan_swap.tcl \
                            floorplan/floorplan.tcl floorplan/power.tcl $(CONSTRAINTS)
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/2_floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

# ------------------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------------------

$(RESULTS)/3_place.def: $(RESULTS)/2_floorplan.def flow/3_place.tcl flow/region_groups.tcl flow/report_timing.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/3_place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	head -8 $(RESULTS)/reports/3_place_timing.rpt

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

early: $(RESULTS)/3_place.def
	signoff run signoff/kingbird.toml --early $<

check-floorplan: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $<
