# ==============================================================================
#  picture.mk
#  Block picture of units, macros, spines and clock
# ==============================================================================

RESULTS ?= build/kingbird

.PHONY: block-picture eco-picture

block-picture: $(RESULTS)/block.png

# OpenROAD writes the shapes of the routed DEF, and KLayout draws them.
$(RESULTS)/block.png: $(RESULTS)/final.def scripts/block_picture_dump.tcl scripts/block_picture.py
	mkdir -p $(RESULTS)/logs
	BLOCK_PICTURE_DEF=$< BLOCK_PICTURE_SHAPES=$(RESULTS)/block_shapes.txt $(DRAW_RUN) scripts/block_picture_dump.tcl \
	    > $(RESULTS)/logs/block_picture.log 2>&1 || (tail -20 $(RESULTS)/logs/block_picture.log; exit 1)
	QT_QPA_PLATFORM=offscreen python3 scripts/block_picture.py --shapes $(RESULTS)/block_shapes.txt --out $@ \
	    >> $(RESULTS)/logs/block_picture.log 2>&1 || (tail -20 $(RESULTS)/logs/block_picture.log; exit 1)
	grep "^block picture" $(RESULTS)/logs/block_picture.log

# Release 1.1: the changed nets and the spares in use, over the change region
ECO_PICTURE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                   $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*_c2_bm_bist.lef)

eco-picture: $(ECO_RESULTS)/eco.png

$(ECO_RESULTS)/eco.png: $(ECO_RESULTS)/final.stamp scripts/eco_picture.py scripts/block_picture.py
	QT_QPA_PLATFORM=offscreen python3 scripts/eco_picture.py --def $(ECO_RESULTS)/final.def \
	    --nets $(ECO_RESULTS)/7_1_eco_nets.txt --spares $(ECO_RESULTS)/7_1_eco_spares.txt \
	    --lef $(ECO_PICTURE_LEF) --out $@
