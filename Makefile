# ==============================================================================
#  Makefile
#  Kingbird-MQT build, checks and flow
# ==============================================================================

SHELL   := /bin/bash
SIGNOFF := signoff run signoff/kingbird.toml

include flow/flow.mk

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

signoff:
	$(SIGNOFF)

# ------------------------------------------------------------------------------
#  Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
