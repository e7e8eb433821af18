# ==============================================================================
#  flow.mk
#  Rules from synthesis to the final layout
# ==============================================================================

include tools/flow.mk

RESULTS     ?= build/kingbird
DESIGN_JSON ?= design.json
EQ_TAPS     ?= default
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
LOGS        := $(RESULTS)/logs

export RESULTS DESIGN_JSON

.PHONY: synth floorplan spares global-place scan place cts global-route route repair patch final picture early check-floorplan route-markers

synth:        $(RESULTS)/1_synth.v
floorplan:    $(RESULTS)/2_floorplan.def
spares:       $(RESULTS)/2_1_spares.def
global-place: $(RESULTS)/3_1_global_place.def
scan:         $(RESULTS)/3_2_scan.def
place:        $(RESULTS)/3_place.def
cts:          $(RESULTS)/4_cts.def
global-route: $(RESULTS)/5_1_global_route.def
route:        $(RESULTS)/5_2_route.def
repair:       $(RESULTS)/5_3_repair.def
patch:        $(RESULTS)/5_4_patch.def
final:        $(RESULTS)/final.gds

# ------------------------------------------------------------------------------
#  Synthesis
# ------------------------------------------------------------------------------

$(RESULTS)/1_synth.v: $(DESIGN_JSON) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl
	mkdir -p $(LOGS)
	$(SYNTH_RUN) $(RESULTS) $(EQ_TAPS) $(RTL_FILES) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	grep -E "FLOW-040|PROOF-001" $(LOGS)/1_synth.log

# ------------------------------------------------------------------------------
#  Floorplan, scan swap, power grid and spare cells
# ------------------------------------------------------------------------------

$(RESULTS)/2_floorplan.def: $(RESULTS)/1_synth.v flow/2_floorplan.tcl flow/libraries.tcl tools/layout_options.tcl flow/scan_swap.tcl \
                            floorplan/floorplan.tcl floorplan/power.tcl $(CONSTRAINTS)
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/2_floorplan.tcl > $(LOGS)/2_floorplan.log 2>&1 || (tail -20 $(LOGS)/2_floorplan.log; exit 1)

$(RESULTS)/2_1_spares.def: $(RESULTS)/2_floorplan.def flow/2_1_spares.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/2_1_spares.tcl > $(LOGS)/2_1_spares.log 2>&1 || (tail -20 $(LOGS)/2_1_spares.log; exit 1)
	grep "^spares:" $(LOGS)/2_1_spares.log

# ------------------------------------------------------------------------------
#  Placement and scan
# ------------------------------------------------------------------------------

$(RESULTS)/3_1_global_place.def: $(RESULTS)/2_1_spares.def flow/3_1_global_place.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/3_1_global_place.tcl > $(LOGS)/3_1_global_place.log 2>&1 || (tail -20 $(LOGS)/3_1_global_place.log; exit 1)

$(RESULTS)/3_2_scan.def: $(RESULTS)/3_1_global_place.def flow/3_2_scan.tcl flow/scan_stitch.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/3_2_scan.tcl > $(LOGS)/3_2_scan.log 2>&1 || (tail -20 $(LOGS)/3_2_scan.log; exit 1)
	grep "scan stitch:" $(LOGS)/3_2_scan.log | tail -1

$(RESULTS)/3_place.def: $(RESULTS)/3_2_scan.def flow/3_place.tcl flow/tie_buffers.tcl flow/region_groups.tcl flow/report_timing.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/3_place.tcl > $(LOGS)/3_place.log 2>&1 || (tail -20 $(LOGS)/3_place.log; exit 1)
	head -8 $(RESULTS)/reports/3_place_timing.rpt

# ------------------------------------------------------------------------------
#  Clock tree and repair
# ------------------------------------------------------------------------------

$(RESULTS)/4_1_cts.def: $(RESULTS)/3_place.def flow/4_1_cts.tcl flow/clock_trunk.tcl tools/trunk_layers.tcl flow/clock_taps.tcl \
                        flow/hold_delays.tcl flow/region_groups.tcl flow/report_timing.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/4_1_cts.tcl > $(LOGS)/4_1_cts.log 2>&1 || (tail -20 $(LOGS)/4_1_cts.log; exit 1)
	head -4 $(RESULTS)/reports/4_1_cts_timing.rpt

$(RESULTS)/4_2_shift.def: $(RESULTS)/4_1_cts.def flow/4_2_shift.tcl flow/mode_repair.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/4_2_shift.tcl > $(LOGS)/4_2_shift.log 2>&1 || (tail -20 $(LOGS)/4_2_shift.log; exit 1)
	head -4 $(RESULTS)/reports/4_2_shift_timing.rpt

$(RESULTS)/4_3_bist.def: $(RESULTS)/4_2_shift.def flow/4_3_bist.tcl flow/mode_repair.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/4_3_bist.tcl > $(LOGS)/4_3_bist.log 2>&1 || (tail -20 $(LOGS)/4_3_bist.log; exit 1)
	head -4 $(RESULTS)/reports/4_3_bist_timing.rpt

$(RESULTS)/4_cts.def: $(RESULTS)/4_3_bist.def flow/4_cts.tcl flow/mode_repair.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/4_cts.tcl > $(LOGS)/4_cts.log 2>&1 || (tail -20 $(LOGS)/4_cts.log; exit 1)
	head -4 $(RESULTS)/reports/4_cts_timing.rpt

# ------------------------------------------------------------------------------
#  Routing and the final layout
# ------------------------------------------------------------------------------

$(RESULTS)/5_1_global_route.def: $(RESULTS)/4_cts.def flow/5_1_global_route.tcl flow/region_groups.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/5_1_global_route.tcl > $(LOGS)/5_1_global_route.log 2>&1 || (tail -20 $(LOGS)/5_1_global_route.log; exit 1)
	head -8 $(RESULTS)/reports/5_1_global_route_timing.rpt

$(RESULTS)/5_2_route.def: $(RESULTS)/5_1_global_route.def flow/5_2_route.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/5_2_route.tcl > $(LOGS)/5_2_route.log 2>&1 || (tail -20 $(LOGS)/5_2_route.log; exit 1)

$(RESULTS)/5_3_repair.def: $(RESULTS)/5_2_route.def flow/5_3_repair.tcl tools/routed_repair.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/5_3_repair.tcl > $(LOGS)/5_3_repair.log 2>&1 || (tail -20 $(LOGS)/5_3_repair.log; exit 1)

$(RESULTS)/5_4_patch.def: $(RESULTS)/5_3_repair.def flow/5_4_patch.sh scripts/route_markers.tcl scripts/patch_markers.py tools/reroute_nets.tcl
	mkdir -p $(LOGS)
	bash flow/5_4_patch.sh $(RESULTS) "$(RULE_CHECK_RUN)" "$(REROUTE_RUN)" > $(LOGS)/5_4_patch.log 2>&1 || (tail -20 $(LOGS)/5_4_patch.log; exit 1)
	grep "^patch:" $(LOGS)/5_4_patch.log

$(RESULTS)/final_cells.gds: $(RESULTS)/5_4_patch.def flow/6_final.tcl tools/write_gds.tcl tools/route_check.tcl
	mkdir -p $(LOGS)
	$(LAYOUT_RUN) flow/6_final.tcl > $(LOGS)/6_final.log 2>&1 || (tail -20 $(LOGS)/6_final.log; exit 1)
	@count=$$(grep -c "violation type" $(RESULTS)/reports/6_final_drc.rpt); \
	    echo "router violations on the final layout: $$count ($(RESULTS)/reports/6_final_drc.rpt)"; \
	    test "$$count" -eq 0

# The SRAM layouts go in from the kit's files, one memory at a time; the script
# fails unless each memory cell then equals its file.
SRAM_GDS := $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist, \
              $(macro)=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(macro).gds)

$(RESULTS)/final.gds: $(RESULTS)/final_cells.gds scripts/merge_gds.py
	python3 scripts/merge_gds.py --cells $< --top kingbird --out $@ $(SRAM_GDS) > $(LOGS)/6_merge.log 2>&1 || (cat $(LOGS)/6_merge.log; exit 1)
	grep "merge_gds:" $(LOGS)/6_merge.log

# ------------------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------------------

PICTURE_DEF ?= $(RESULTS)/final.def
PICTURE     ?= $(RESULTS)/layout.png

picture: $(PICTURE_DEF) flow/picture.tcl
	PICTURE_DEF=$(PICTURE_DEF) PICTURE=$(PICTURE) $(DRAW_RUN) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------

# Locates the nets under OpenROAD's rule-check markers on the final DEF, for an
# engineering change; sign-off's routing check stays the verdict.
route-markers: $(RESULTS)/final.def scripts/route_markers.tcl
	mkdir -p $(LOGS)
	MARKERS_DEF=$(RESULTS)/final.def MARKERS_OUT=$(RESULTS)/route_markers $(RULE_CHECK_RUN) scripts/route_markers.tcl > $(LOGS)/route_markers.log 2>&1 || (tail -20 $(LOGS)/route_markers.log; exit 1)
	grep ROUTE_MARKERS $(LOGS)/route_markers.log

early: $(RESULTS)/3_place.def
	signoff run signoff/kingbird.toml --early $<

# The placed DEF, or the final one of a level that has no placement stage
FLOORPLAN_DEF ?= $(RESULTS)/3_place.def

check-floorplan: $(FLOORPLAN_DEF)
	python3 scripts/check_floorplan.py $<
