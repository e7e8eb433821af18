# ==============================================================================
#  Makefile
#  Kingbird-MQT build, checks and flow
# ==============================================================================

SHELL          := /bin/bash
SIGNOFF_CONFIG ?= signoff/kingbird.toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)

include flow/source.mk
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

# The unit benches test the patched copy of the RTL.
unit: source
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

bench: source
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants: source
	$(SIGNOFF) --only mutants --out build/signoff/mutants

coverage: source
	$(SIGNOFF) --only coverage --out build/signoff/coverage

# The whole sign-off: the final layout and GDS built from the patched
# sources, sign-off under the release bars, then the project's own checks.
# Every part runs, and the target fails if any part fails.
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff/release
PROJECT_CHECKS := check-floorplan clock-tree-check power-ratios ir-drop scan-shift four-state mbist-netlist \
                  equivalence memory-pins

signoff:
	$(MAKE) final
	@failed=""; \
	echo "=== signoff"; \
	$(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS, sign-off of kingbird and $(words $(PROJECT_CHECKS)) project checks"

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
#  Project checks beside the sign-off command
# ------------------------------------------------------------------------------

.PHONY: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop memory-pins \
        project-checks

SIMULATE      := bash tools/simulate.sh
OPENROAD      ?= openroad
CHECK_MODES   := func shift bist
CHECK_CORNERS := slow typ fast

# The checks write to build/CHECK, or with this suffix for another results
# folder. DESIGN_ID is the ID register value of the patched sources.
CHECK_SUFFIX  ?=
DESIGN_ID     ?= 4B420102

# Latest stage with a clock tree: a routed DEF, else a database before
# routing, which keeps the trunk's layers.
CLOCK_TREE_DB ?= $(firstword $(wildcard $(RESULTS)/final.def $(RESULTS)/5_2_route.def \
                   $(RESULTS)/5_1_global_route.odb $(RESULTS)/4_cts.odb $(RESULTS)/4_1_cts.odb \
                   $(RESULTS)/4_1_tree.odb $(RESULTS)/4_cts.def) $(RESULTS)/4_cts.def)

# RTL, then the synthesized and final netlists where they exist
four-state:
	@status=0; \
	for design in rtl $(wildcard $(RESULTS)/1_synth.v $(RESULTS)/final.def); do \
	    SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" FOUR_STATE_OUT=build/four_state$(CHECK_SUFFIX) \
	        FOUR_STATE_ID=$(DESIGN_ID) bash tests/four_state/run.sh $$design || status=1; \
	done; \
	exit $$status

# Every SRAM address, data and bit-mask pin, BIST pins included, driven only
# by constants and registers without reset, on the synthesized and final
# netlists where they exist
MEMORY_PINS_OUT   ?= build/memory_pins$(CHECK_SUFFIX)
MEMORY_PINS_BUSES := A_ADDR A_DIN A_BM A_BIST_ADDR A_BIST_DIN A_BIST_BM

memory-pins:
	@designs="$(wildcard $(RESULTS)/1_synth.v $(RESULTS)/final.def)"; \
	if [ -z "$$designs" ]; then echo "memory pins: FAIL, neither $(RESULTS)/1_synth.v nor $(RESULTS)/final.def"; exit 1; fi; \
	status=0; \
	for design in $$designs; do \
	    python3 scripts/check_memory_pins.py --out $(MEMORY_PINS_OUT) --openroad "$(OPENROAD)" \
	        $(addprefix --bus ,$(MEMORY_PINS_BUSES)) $$design || status=1; \
	done; \
	exit $$status

scan-shift:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" SCAN_SHIFT_OUT=build/scan_shift$(CHECK_SUFFIX) \
	    bash tests/scan_shift/run.sh

mbist-netlist:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" MBIST_NETLIST_OUT=build/mbist_netlist$(CHECK_SUFFIX) \
	    bash tests/mbist_netlist/run.sh

# The last netlist of the flow against the RTL. The release 1.2 netlist's
# proof took 396 s on 4 threads beside a sign-off run, and in CI, beside the
# other checks and a second build, left 488 points open after 600 s; it gets
# 8 threads and 1,200 s.
EQ_THREADS ?= 8
EQ_BUDGET  ?= 1200

equivalence:
	OPENROAD="$(OPENROAD)" EQ_TAPS=$(EQ_TAPS) EQUIV_OUT=build/equiv$(CHECK_SUFFIX) \
	    EQ_THREADS=$(EQ_THREADS) EQ_BUDGET=$(EQ_BUDGET) \
	    bash tools/equiv.sh $(RESULTS)/final.def

CLOCK_TREE_OUT ?= build/clock_tree$(CHECK_SUFFIX)

# The nine runs (about 30 s and 1.4 GB each) go side by side. Each leaves its
# exit status beside its log, and a missing status counts as a failure.
clock-tree-check:
	@mkdir -p $(CLOCK_TREE_OUT)
	@rm -f $(CLOCK_TREE_OUT)/*.status
	@echo "clock tree: $(CLOCK_TREE_DB), limits 3.0 ns insertion and 0.6 ns skew"
	@for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CLOCK_TREE_OUT)/$$mode.$$corner.log; \
	        ( CLOCK_TREE_DB=$(CLOCK_TREE_DB) CLOCK_TREE_OUT=$(CLOCK_TREE_OUT) CLOCK_TREE_MODE=$$mode CLOCK_TREE_CORNER=$$corner \
	            $(LAYOUT_RUN) scripts/clock_tree_check.tcl > $$log 2>&1; echo $$? > $$log.status ) & \
	    done; \
	done; \
	wait; \
	status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CLOCK_TREE_OUT)/$$mode.$$corner.log; \
	        test "$$(cat $$log.status 2> /dev/null)" = 0 || status=1; \
	        grep -h -E "^clock tree: [a-z]+ |^clock tree check:" $$log || { echo "clock tree: $$mode $$corner did not run; see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# The three power runs go side by side, POWER_JOBS jobs each.
POWER_JOBS ?= 4
POWER_OUT  ?= build/power_ratios$(CHECK_SUFFIX)

power-ratios:
	python3 scripts/power_ratios.py --config $(SIGNOFF_CONFIG) --out $(POWER_OUT) --results $(RESULTS) --jobs $(POWER_JOBS)

# Static drop of both rails at 1.25 times the full-load power of the power
# ratios' full-load run, which runs first.
IR_POWER ?= $(POWER_OUT)/full/power/instances.tsv
IR_OUT   ?= build/ir_drop$(CHECK_SUFFIX)

ir-drop:
	@test -f $(IR_POWER) || { echo "ir drop: FAIL, no full-load power table $(IR_POWER); run make power-ratios"; exit 1; }
	IR_DEF=$(RESULTS)/final.def IR_POWER=$(IR_POWER) IR_SCALE=1.25 IR_LIMIT=2.0 IR_OUT=$(IR_OUT) \
	    $(OPENROAD) -no_splash -no_init -exit scripts/ir_drop.tcl > $(IR_OUT).log 2>&1; \
	    status=$$?; grep "^ir drop" $(IR_OUT).log || tail -20 $(IR_OUT).log; exit $$status

project-checks: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop memory-pins
