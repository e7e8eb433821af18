# ==============================================================================
#  eco.mk
#  Release 1.1 metal-only change on the release 1.0 layout
# ==============================================================================

# The change reads the release 1.0 final database, which make rebuilds from
# the frozen sources and scripts, and writes the same final files into the
# ECO's folder. Stamps stand for the final files, whose names the release 1.0
# rules also use.
BASE_RESULTS := build/kingbird
ECO_LOGS     := $(ECO_RESULTS)/logs

.PHONY: eco eco-netlist eco-route

eco:         $(ECO_RESULTS)/final_gds.stamp $(ECO_RESULTS)/scan_chains.txt
eco-netlist: $(ECO_RESULTS)/7_1_eco.def
eco-route:   $(ECO_RESULTS)/7_3_eco_splice.def

# ------------------------------------------------------------------------------
#  Netlist edit on spare cells
# ------------------------------------------------------------------------------

$(ECO_RESULTS)/7_1_eco.def: $(BASE_RESULTS)/final_cells.gds flow/7_1_eco.tcl flow/libraries.tcl
	mkdir -p $(ECO_LOGS)
	BASE_RESULTS=$(BASE_RESULTS) RESULTS=$(ECO_RESULTS) $(LAYOUT_RUN) flow/7_1_eco.tcl \
	    > $(ECO_LOGS)/7_1_eco.log 2>&1 || (tail -20 $(ECO_LOGS)/7_1_eco.log; exit 1)
	grep "^eco:" $(ECO_LOGS)/7_1_eco.log

# ------------------------------------------------------------------------------
#  Routing with the other nets held, and the splice
# ------------------------------------------------------------------------------

$(ECO_RESULTS)/7_2_eco_route.def: $(ECO_RESULTS)/7_1_eco.def flow/7_2_eco_route.tcl
	RESULTS=$(ECO_RESULTS) $(LAYOUT_RUN) flow/7_2_eco_route.tcl \
	    > $(ECO_LOGS)/7_2_eco_route.log 2>&1 || (tail -20 $(ECO_LOGS)/7_2_eco_route.log; exit 1)
	grep "^eco route:" $(ECO_LOGS)/7_2_eco_route.log

$(ECO_RESULTS)/7_3_eco_splice.def: $(ECO_RESULTS)/7_2_eco_route.def scripts/splice_nets.py
	python3 scripts/splice_nets.py --into $(ECO_RESULTS)/7_1_eco.def --routed $< \
	    --nets $(ECO_RESULTS)/7_1_eco_nets.txt --out $@

# ------------------------------------------------------------------------------
#  Final files
# ------------------------------------------------------------------------------

$(ECO_RESULTS)/final.stamp: $(ECO_RESULTS)/7_3_eco_splice.def flow/7_4_eco_final.tcl tools/write_gds.tcl tools/route_check.tcl
	RESULTS=$(ECO_RESULTS) $(LAYOUT_RUN) flow/7_4_eco_final.tcl \
	    > $(ECO_LOGS)/7_4_eco_final.log 2>&1 || (tail -20 $(ECO_LOGS)/7_4_eco_final.log; exit 1)
	@count=$$(grep -c "violation type" $(ECO_RESULTS)/reports/6_final_drc.rpt); \
	    echo "router violations on the changed layout: $$count ($(ECO_RESULTS)/reports/6_final_drc.rpt)"; \
	    test "$$count" -eq 0
	grep -A3 "^eco endpoints" $(ECO_LOGS)/7_4_eco_final.log
	touch $@

$(ECO_RESULTS)/final_gds.stamp: $(ECO_RESULTS)/final.stamp scripts/merge_gds.py
	python3 scripts/merge_gds.py --cells $(ECO_RESULTS)/final_cells.gds --top kingbird --out $(ECO_RESULTS)/final.gds \
	    $(SRAM_GDS) > $(ECO_LOGS)/7_5_merge.log 2>&1 || (cat $(ECO_LOGS)/7_5_merge.log; exit 1)
	grep "merge_gds:" $(ECO_LOGS)/7_5_merge.log
	touch $@

$(ECO_RESULTS)/scan_chains.txt: $(ECO_RESULTS)/final.stamp $(BASE_RESULTS)/final_cells.gds scripts/eco_scan_chains.py
	python3 scripts/eco_scan_chains.py --order $(BASE_RESULTS)/scan_chains.txt --def $(ECO_RESULTS)/final.def \
	    --spares $(ECO_RESULTS)/7_1_eco_spares.txt --out $@
