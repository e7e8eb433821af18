# ==============================================================================
#  handoff.mk
#  Hand-off views of the final layout and their checks
# ==============================================================================

HANDOFF        ?= build/handoff
HANDOFF_WORK   ?= $(HANDOFF)_work
HANDOFF_LIMITS ?= signoff/kingbird.limits.toml

# Netlists and the abstract come from OpenROAD itself, and the read-back
# checks run in OpenSTA.
HANDOFF_RUN  := openroad -no_splash -no_init -exit
STA_RUN      := sta -no_splash -exit

HANDOFF_MODES := func shift bist
HANDOFF_LIBS  := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The platform's extraction rules (rcx_patterns.rules) hold one nominal
# corner. The maximum and minimum RC corners are its capacitance times 1.12
# and 0.88, as in sign-off, and each timing model is written and checked with
# the SPEF of its own corner.
HANDOFF_SPEFS := kingbird_rcmax.spef kingbird_rcnom.spef kingbird_rcmin.spef
HANDOFF_RC    := slow:kingbird_rcmax.spef typ:kingbird_rcnom.spef fast:kingbird_rcmin.spef

HANDOFF_VIEWS := $(HANDOFF)/kingbird.gds $(HANDOFF)/kingbird.lef \
                 $(HANDOFF)/kingbird.v $(HANDOFF)/kingbird_pg.v \
                 $(foreach spef,$(HANDOFF_SPEFS),$(HANDOFF)/$(spef)) \
                 $(foreach lib,$(HANDOFF_LIBS),$(HANDOFF)/kingbird_$(lib).lib) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/kingbird_$(mode).sdc) \
                 $(HANDOFF)/kingbird_scan_chains.txt

.PHONY: handoff handoff-views handoff-check handoff-results

handoff: handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# ------------------------------------------------------------------------------
#  Final layout
# ------------------------------------------------------------------------------

# The views depend on a stamp of the final layout, never on its files, so
# that the hand-off never starts the layout flow. The stamp holds the path,
# size and time of each final file and is rewritten when one of them changes,
# and the views follow. A time comparison alone misses a switch to another
# layout whose files are older than the stamp, and left the views of the
# earlier layout in place.
HANDOFF_INPUTS := $(RESULTS)/final.def $(RESULTS)/final.spef $(RESULTS)/final.gds
HANDOFF_STAMP  := $(HANDOFF_WORK)/final.stamp

$(HANDOFF_STAMP): handoff-results
	@for file in $(HANDOFF_INPUTS); do \
	    test -f $$file || { echo "handoff: FAIL, no $$file (make final builds it)"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF_WORK)
	@stat -L -c '%n %s %y' $(abspath $(HANDOFF_INPUTS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: final layout $(RESULTS)"; fi

handoff-results: ;

# ------------------------------------------------------------------------------
#  Layout, abstract and netlists
# ------------------------------------------------------------------------------

# The scan chain order, which make scan-shift holds to the final netlist
$(HANDOFF)/kingbird_scan_chains.txt: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/scan_chains.txt $@

# The final GDS with the tap labels named by rail, as the LEF names the
# supply pins.
$(HANDOFF)/kingbird.gds: $(HANDOFF_STAMP) scripts/handoff_gds.py
	mkdir -p $(HANDOFF)
	python3 scripts/handoff_gds.py $(RESULTS)/final.gds $@.part
	mv $@.part $@

$(HANDOFF_WORK)/kingbird_rails.def: $(HANDOFF_STAMP) flow/handoff_rails.tcl flow/handoff_supplies.tcl
	HANDOFF_DEF=$(RESULTS)/final.def HANDOFF_RAILS_DEF=$@ \
	    $(HANDOFF_RUN) flow/handoff_rails.tcl > $(HANDOFF_WORK)/rails.log 2>&1 || (tail -20 $(HANDOFF_WORK)/rails.log; exit 1)
	grep "handoff supplies:" $(HANDOFF_WORK)/rails.log

$(HANDOFF)/kingbird.lef $(HANDOFF)/kingbird.v $(HANDOFF)/kingbird_pg.v &: $(HANDOFF_WORK)/kingbird_rails.def flow/handoff_views.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_RAILS_DEF=$< HANDOFF=$(HANDOFF) \
	    $(HANDOFF_RUN) flow/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 || (tail -20 $(HANDOFF_WORK)/views.log; exit 1)

# ------------------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------------------

$(HANDOFF)/kingbird_rcnom.spef: $(HANDOFF_STAMP)
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/final.spef $@

$(HANDOFF)/kingbird_rcmax.spef: $(HANDOFF_STAMP) scripts/scale_spef.py
	mkdir -p $(HANDOFF)
	python3 scripts/scale_spef.py $(RESULTS)/final.spef 1.12 $@.part
	mv $@.part $@

$(HANDOFF)/kingbird_rcmin.spef: $(HANDOFF_STAMP) scripts/scale_spef.py
	mkdir -p $(HANDOFF)
	python3 scripts/scale_spef.py $(RESULTS)/final.spef 0.88 $@.part
	mv $@.part $@

# ------------------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------------------

# The clock reference pins and the BIST enable pin, resolved on the layout.
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(mode)_reference.txt)

$(HANDOFF_WORK)/%_reference.txt: $(HANDOFF_STAMP) flow/handoff_reference.tcl $(CONSTRAINTS)
	HANDOFF_DEF=$(RESULTS)/final.def HANDOFF_SPEF=$(RESULTS)/final.spef HANDOFF_MODE=$* HANDOFF_OUT=$@ \
	    $(LAYOUT_RUN) flow/handoff_reference.tcl > $(HANDOFF_WORK)/$*_reference.log 2>&1 || (tail -20 $(HANDOFF_WORK)/$*_reference.log; exit 1)

$(HANDOFF)/kingbird_%.sdc: $(HANDOFF_WORK)/%_reference.txt scripts/write_handoff_sdc.py $(CONSTRAINTS)
	python3 scripts/write_handoff_sdc.py --mode $* --reference $< --out $@

$(HANDOFF_WORK)/kingbird_func_model.sdc: $(HANDOFF_WORK)/func_reference.txt scripts/write_handoff_sdc.py $(CONSTRAINTS)
	python3 scripts/write_handoff_sdc.py --mode func --model --reference $< --out $@

# ------------------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------------------

# One session a corner, in turn. The corner is the first word of the view's
# name (slow, typ or fast), and its SPEF is the one named in HANDOFF_RC.
$(HANDOFF)/kingbird_slow_1p08V_125C.lib: $(HANDOFF)/kingbird_rcmax.spef
$(HANDOFF)/kingbird_typ_1p20V_25C.lib:   $(HANDOFF)/kingbird_rcnom.spef
$(HANDOFF)/kingbird_fast_1p32V_m40C.lib: $(HANDOFF)/kingbird_rcmin.spef

$(HANDOFF)/kingbird_%.lib: $(HANDOFF_WORK)/kingbird_rails.def $(HANDOFF_WORK)/kingbird_func_model.sdc \
                           flow/handoff_model.tcl flow/handoff_corner.tcl
	mkdir -p $(HANDOFF)
	HANDOFF_CORNER=$(firstword $(subst _, ,$*)) HANDOFF_DEF=$< HANDOFF_SPEF=$(filter %.spef,$^) \
	    HANDOFF_SDC=$(HANDOFF_WORK)/kingbird_func_model.sdc HANDOFF_LIB=$@ \
	    $(LAYOUT_RUN) flow/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || (tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1)
	grep -E "handoff (parasitics|model):" $(HANDOFF_WORK)/model_$*.log

# ------------------------------------------------------------------------------
#  Read-back checks
# ------------------------------------------------------------------------------

# Each check runs even where an earlier one failed, and the target fails if
# any did.
handoff-check: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/kingbird_func_model.sdc
	@test -f $(RESULTS)/final.def || { echo "handoff check: FAIL, no $(RESULTS)/final.def"; exit 1; }
	@status=0; \
	python3 scripts/check_handoff_layout.py --def $(RESULTS)/final.def \
	    --lef $(HANDOFF)/kingbird.lef --gds $(HANDOFF)/kingbird.gds \
	    --netlist $(HANDOFF)/kingbird.v --pg-netlist $(HANDOFF)/kingbird_pg.v \
	    --limits $(HANDOFF_LIMITS) \
	    --layer-map $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map || status=1; \
	python3 scripts/check_handoff_liberty.py --handoff $(HANDOFF) --def $(RESULTS)/final.def \
	    --spef $(HANDOFF_RC) --sdc $(HANDOFF_WORK)/kingbird_func_model.sdc \
	    --work $(HANDOFF_WORK)/liberty_check --layout-run "$(LAYOUT_RUN)" --sta "$(STA_RUN)" || status=1; \
	python3 scripts/check_handoff_sdc.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/sdc_check \
	    --modes $(HANDOFF_MODES) --sta "$(STA_RUN)" || status=1; \
	exit $$status
