# ==============================================================================
#  Makefile
#  Kingbird-MQT build, checks and flow
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/kingbird.toml

include flow/flow.mk
include flow/handoff.mk
include flow/picture.mk

.PHONY: cases check-cases check-table unit model-tests bench mutants coverage ci signoff

# ------------------------------------------------------------------------------
#  Reference model and vectors
# ------------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

check-cases:
	python3 model/gen_cases.py --check

check-table:
	mkdir -p build/table
	python3 model/gen_sincos.py --output build/table/kb_sincos_table.sv
	cmp build/table/kb_sincos_table.sv rtl/kb_sincos_table.sv

# ------------------------------------------------------------------------------
#  Unit and project tests
# ------------------------------------------------------------------------------

unit:
	bash tests/unit/timing/run.sh
	bash tests/unit/equalizer/run.sh
	bash tests/unit/carrier/run.sh
	bash tests/unit/control/run.sh
	bash tests/unit/infra/run.sh
	bash tests/mbist_fault/run.sh

model-tests:
	python3 -m pytest -q tests/model

# ------------------------------------------------------------------------------
#  Sign-off
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# The whole sign-off: the level rebuilt to its final layout and GDS, the
# command under the release bars, then the project's own checks. Every part
# runs, and the target fails if any of them fails.
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff/release
PROJECT_CHECKS := check-floorplan clock-tree-check power-ratios ir-drop scan-shift four-state mbist-netlist equivalence

signoff:
	$(MAKE) final
	@failed=""; \
	$(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS, sign-off and $(words $(PROJECT_CHECKS)) project checks"

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
#  Project checks beside the sign-off command
# ------------------------------------------------------------------------------

.PHONY: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop project-checks

SIMULATE      := bash tools/simulate.sh
OPENROAD      ?= openroad
CHECK_MODES   := func shift bist
CHECK_CORNERS := slow typ fast

# Latest stage with a clock tree: a routed DEF, else a database before
# routing, which keeps the trunk's layers.
CLOCK_TREE_DB ?= $(firstword $(wildcard $(RESULTS)/final.def $(RESULTS)/5_2_route.def \
                   $(RESULTS)/5_1_global_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/4_1_cts.odb \
                   $(RESULTS)/4_1_tree.odb $(RESULTS)/4_cts.def) $(RESULTS)/4_cts.def)

# RTL, then the synthesized and final netlists where they exist
four-state:
	@status=0; \
	for design in rtl $(wildcard $(RESULTS)/1_synth.v $(RESULTS)/final.def); do \
	    SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" bash tests/four_state/run.sh $$design || status=1; \
	done; \
	exit $$status

scan-shift:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" bash tests/scan_shift/run.sh

mbist-netlist:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" bash tests/mbist_netlist/run.sh

# the last netlist of the flow against the RTL
equivalence:
	OPENROAD="$(OPENROAD)" EQ_TAPS=$(EQ_TAPS) bash tools/equiv.sh $(RESULTS)/final.def

# The nine runs (about 30 s and 1.4 GB each) go side by side. Each leaves its
# exit status beside its log, and a missing status counts as a failure.
clock-tree-check:
	@mkdir -p build/clock_tree
	@rm -f build/clock_tree/*.status
	@echo "clock tree: $(CLOCK_TREE_DB), limits 3.0 ns insertion and 0.6 ns skew"
	@for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=build/clock_tree/$$mode.$$corner.log; \
	        ( CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_MODE=$$mode CLOCK_TREE_CORNER=$$corner \
	            $(LAYOUT_RUN) scripts/clock_tree_check.tcl > $$log 2>&1; echo $$? > $$log.status ) & \
	    done; \
	done; \
	wait; \
	status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=build/clock_tree/$$mode.$$corner.log; \
	        test "$$(cat $$log.status 2> /dev/null)" = 0 || status=1; \
	        grep -h -E "^clock tree: [a-z]+ |^clock tree check:" $$log || { echo "clock tree: $$mode $$corner did not run; see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The three power runs go side by side, POWER_JOBS jobs each.
POWER_JOBS ?= 4

power-ratios:
	python3 scripts/power_ratios.py --results $(RESULTS) --jobs $(POWER_JOBS)

# Static drop of both rails at 1.25 times the full-load power of the power
# ratios' full-load run, which runs first.
IR_POWER ?= build/power_ratios/full/power/instances.tsv

ir-drop:
	@test -f $(IR_POWER) || { echo "ir drop: FAIL, no full-load power table $(IR_POWER); run make power-ratios"; exit 1; }
	IR_DEF=$(RESULTS)/final.def IR_POWER=$(IR_POWER) IR_SCALE=1.25 IR_LIMIT=2.0 IR_OUT=build/ir_drop \
	    $(OPENROAD) -no_splash -no_init -exit scripts/ir_drop.tcl > build/ir_drop.log 2>&1; \
	    status=$$?; grep "^ir drop" build/ir_drop.log || tail -20 build/ir_drop.log; exit $$status

project-checks: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop
