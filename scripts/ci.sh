#!/bin/bash
# ==============================================================================
#  ci.sh
#  Runs every CI step and counts the results
# ==============================================================================

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL $name ($((SECONDS - start)) s)"
        tail -30 "build/ci/$name.log"
    fi
}

# model and vectors
step table       make check-table
step cases       make check-cases
step model       make model-tests

# unit and project tests
step unit_timing    bash tests/unit/timing/run.sh
step unit_equalizer bash tests/unit/equalizer/run.sh
step unit_carrier   bash tests/unit/carrier/run.sh
step unit_control   bash tests/unit/control/run.sh
step unit_infra     bash tests/unit/infra/run.sh
step mbist_fault    bash tests/mbist_fault/run.sh
step gds_merge      python3 -m pytest -q tests/gds_merge

# sign-off of the sources
step bench       make bench
step mutants     make mutants
step coverage    make coverage

# flow at full size
step synth           make synth
step floorplan       make floorplan
step place           make place
step early           make early
step check_floorplan make check-floorplan
step cts             make cts
step global_route    make global-route
step route           make route
step repair          make repair
step patch           make patch
step final           make final

# project checks on the final netlist
step scan_shift      make scan-shift
step four_state      make four-state
step mbist_netlist   make mbist-netlist
step equivalence     make equivalence
step clock_tree      make clock-tree-check

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
