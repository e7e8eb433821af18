# ==============================================================================
#  Makefile
#  Kingbird-MQT build, checks and flow
# ==============================================================================

SHELL          := /bin/bash
SIGNOFF_CONFIG ?= signoff/kingbird.toml
SIGNOFF        := signoff run $(SIGNOFF_CONFIG)

include flow/flow.mk
include flow/eco_source.mk
include flow/eco.mk
include flow/handoff.mk
include flow/picture.mk

.PHONY: cases check-cases check-table unit model-tests bench mutants coverage ci signoff \
        bench-eco1 mutants-eco1 coverage-eco1 early-eco1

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

# release 1.1
ECO_SIGNOFF_CONFIG := signoff/kingbird_eco1.toml
ECO_SIGNOFF        := signoff run $(ECO_SIGNOFF_CONFIG)

bench-eco1: eco-source
	$(ECO_SIGNOFF) --only lock,design,bench --out build/signoff/bench_eco1

mutants-eco1: eco-source
	$(ECO_SIGNOFF) --only mutants --out build/signoff/mutants_eco1

coverage-eco1: eco-source
	$(ECO_SIGNOFF) --only coverage --out build/signoff/coverage_eco1

early-eco1: $(ECO_RESULTS)/final.def eco-source
	$(ECO_SIGNOFF) --early $<

# The whole sign-off: release 1.0 rebuilt to its final layout and GDS, the
# ECO of release 1.1 applied to it, each level under the release bars, then
# the project's own checks of each level. Every part runs, but a level whose
# layout could not be built is not signed off, and the target fails if any
# part fails.
SIGNOFF_JOBS    ?= 8
SIGNOFF_OUT     ?= build/signoff/release
ECO_SIGNOFF_OUT ?= build/signoff/release_eco1
PROJECT_CHECKS  := check-floorplan clock-tree-check power-ratios ir-drop scan-shift four-state mbist-netlist equivalence
ECO_CHECKS      := $(addsuffix -eco1,$(PROJECT_CHECKS))

signoff:
	$(MAKE) final
	@failed=""; \
	eco_built=1; \
	echo "=== eco-synth"; \
	$(MAKE) --no-print-directory eco-synth || { failed="$$failed eco-synth"; eco_built=0; }; \
	echo "=== eco"; \
	$(MAKE) --no-print-directory eco || { failed="$$failed eco"; eco_built=0; }; \
	echo "=== signoff"; \
	$(SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	for check in $(PROJECT_CHECKS); do \
	    echo "=== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ $$eco_built = 1 ]; then \
	    echo "=== signoff-eco1"; \
	    $(ECO_SIGNOFF) --release -j $(SIGNOFF_JOBS) --out $(ECO_SIGNOFF_OUT) || failed="$$failed signoff-eco1"; \
	    for check in $(ECO_CHECKS); do \
	        echo "=== $$check"; \
	        $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	    done; \
	else \
	    echo "=== release 1.1 not signed off: its layout was not built"; \
	    failed="$$failed signoff-eco1(not run)"; \
	    for check in $(ECO_CHECKS); do failed="$$failed $$check(not run)"; done; \
	fi; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL:$$failed"; exit 1; fi; \
	echo "make signoff: PASS, sign-off of kingbird and kingbird_eco1 and $(words $(PROJECT_CHECKS)) project checks of each"

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh

# ------------------------------------------------------------------------------
#  Project checks beside the sign-off command
# ------------------------------------------------------------------------------

.PHONY: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop project-checks \
        $(ECO_CHECKS) project-checks-eco1

SIMULATE      := bash tools/simulate.sh
OPENROAD      ?= openroad
CHECK_MODES   := func shift bist
CHECK_CORNERS := slow typ fast

# Each level's checks write to their own folders, build/CHECK and the like
# for release 1.0 and the same names with this suffix for another level.
# DESIGN_ID is the ID register value of a level other than release 1.0.
CHECK_SUFFIX  ?=
DESIGN_ID     ?=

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

scan-shift:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" SCAN_SHIFT_OUT=build/scan_shift$(CHECK_SUFFIX) \
	    bash tests/scan_shift/run.sh

mbist-netlist:
	SIMULATE="$(SIMULATE)" OPENROAD="$(OPENROAD)" MBIST_NETLIST_OUT=build/mbist_netlist$(CHECK_SUFFIX) \
	    bash tests/mbist_netlist/run.sh

# The last netlist of the flow against the RTL. Release 1.1's netlist keeps
# release 1.0's datapath, which the patched sources' synthesis builds
# differently, so its proof gives fewer hints and takes 8 threads and a
# longer budget (about 3 minutes on 8 threads against more than 10 on 4).
EQ_THREADS ?= 4
EQ_BUDGET  ?= 600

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

project-checks: four-state scan-shift mbist-netlist equivalence clock-tree-check power-ratios ir-drop

# ------------------------------------------------------------------------------
#  Project checks of release 1.1
# ------------------------------------------------------------------------------

# Each check runs again on the ECO's results and patched design. That level
# has no placement stage, so the floorplan check reads its final DEF.
ECO_LEVEL := RESULTS=$(ECO_RESULTS) DESIGN_JSON=$(ECO_DESIGN_JSON) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) \
             CHECK_SUFFIX=_eco1 DESIGN_ID=4B420101 FLOORPLAN_DEF=$(ECO_RESULTS)/final.def \
             EQ_THREADS=8 EQ_BUDGET=1200

$(ECO_CHECKS): %-eco1: eco-source
	$(MAKE) --no-print-directory $* $(ECO_LEVEL)

project-checks-eco1: eco-source
	$(MAKE) --no-print-directory project-checks $(ECO_LEVEL)
