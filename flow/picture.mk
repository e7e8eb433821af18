# ==============================================================================
#  picture.mk
#  Block picture of units, macros, spines and clock
# ==============================================================================

RESULTS ?= build/kingbird

.PHONY: block-picture

block-picture: $(RESULTS)/block.png

# OpenROAD writes the shapes of the routed DEF, and KLayout draws them.
$(RESULTS)/block.png: $(RESULTS)/final.def scripts/block_picture_dump.tcl scripts/block_picture.py
	mkdir -p $(RESULTS)/logs
	BLOCK_PICTURE_DEF=$< BLOCK_PICTURE_SHAPES=$(RESULTS)/block_shapes.txt $(DRAW_RUN) scripts/block_picture_dump.tcl \
	    > $(RESULTS)/logs/block_picture.log 2>&1 || (tail -20 $(RESULTS)/logs/block_picture.log; exit 1)
	QT_QPA_PLATFORM=offscreen python3 scripts/block_picture.py --shapes $(RESULTS)/block_shapes.txt --out $@ \
	    >> $(RESULTS)/logs/block_picture.log 2>&1 || (tail -20 $(RESULTS)/logs/block_picture.log; exit 1)
	grep "^block picture" $(RESULTS)/logs/block_picture.log
