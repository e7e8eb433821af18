#!/bin/bash
# ==============================================================================
#  ci.sh
#  Source checks and flow as two parallel lanes
# ==============================================================================

# CI_LANES picks the lanes (default "source flow") and CI_SOURCE_JOBS the
# source lane's cores for sign-off (default 4).

cd "$(dirname "$0")/.."
mkdir -p build/ci

# Core budget of 16. The flow lane keeps the fixed counts that its layout was
# built with: 4 threads in synthesis and most stages, 8 in route and repair,
# and 15 in the patch stage (three rule checks of 6, 5 and 4 threads), which
# starts after the source lane has mostly ended. Its early sign-off (nine
# single-thread timing runs) goes beside the tree and routing stages. The
# source lane takes the other 4, as sign-off's -j and within the unit tests'
# own counts (4 at most). Changing a count inside the layout stages could
# change the layout; the rule checker's only changes its time. The checks of
# the final netlist run side by side after the source lane has ended, the
# equivalence proof on 8 threads among them.
source_jobs=${CI_SOURCE_JOBS:-4}
lanes=${CI_LANES:-source flow}

# ------------------------------------------------------------------------------
#  Steps
# ------------------------------------------------------------------------------

# Each step logs to build/ci/NAME.log and appends its result to the lane's
# results file.
step() {
    local name=$1
    shift
    local start=$SECONDS
    local result=PASS
    echo "=== $name"
    "$@" > "build/ci/$name.log" 2>&1 || result=FAIL
    echo "$result $name ($((SECONDS - start)) s)"
    echo "$result $name $((SECONDS - start))" >> "$results"
    [ "$result" = PASS ]
}

# A failed flow stage leaves no layout for the steps after it, which then
# count as failed without running.
skip() {
    local name=$1
    echo "not run: $broken failed before it" > "build/ci/$name.log"
    echo "FAIL $name (not run, $broken failed)"
    echo "FAIL $name -" >> "$results"
}

# A stage builds what the later steps read. A check only reads, so the lane
# goes on after a failed check.
stage() {
    if [ -n "$broken" ]; then
        skip "$1"
        return
    fi
    step "$@" || broken=$1
}

check() {
    if [ -n "$broken" ]; then
        skip "$1"
        return
    fi
    step "$@"
}

# ------------------------------------------------------------------------------
#  Source lane
# ------------------------------------------------------------------------------

source_lane() {
    local lane_start=$SECONDS
    results=build/ci/source.results

    # patched copy of the sources, which every later step reads
    step source      make source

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
    step memory_pins_test bash tests/memory_pins/run.sh
    step gds_merge      python3 -m pytest -q tests/gds_merge

    # sign-off of the sources, on the lane's cores
    local signoff_run="signoff run signoff/kingbird.toml -j $source_jobs"
    step bench       make bench    SIGNOFF="$signoff_run"
    step mutants     make mutants  SIGNOFF="$signoff_run"
    step coverage    make coverage SIGNOFF="$signoff_run"

    echo "END source $((SECONDS - lane_start))" >> "$results"
    echo "source lane ended ($((SECONDS - lane_start)) s)"
}

# ------------------------------------------------------------------------------
#  Flow lane
# ------------------------------------------------------------------------------

# Each stage reads the one before, so the stages run in order.
flow_lane() {
    local lane_start=$SECONDS
    results=build/ci/flow.results
    broken=

    # flow at full size
    stage synth           make synth
    stage floorplan       make floorplan
    stage spares          make spares
    stage place           make place
    check check_floorplan make check-floorplan

    # The early sign-off only reads the placed DEF, so it runs beside the
    # stages after placement.
    local early_pid=
    if [ -z "$broken" ]; then
        check early make early &
        early_pid=$!
    else
        skip early
    fi
    stage cts             make cts
    stage global_route    make global-route
    stage route           make route
    stage repair          make repair
    stage patch           make patch
    stage final           make final
    [ -z "$early_pid" ] || wait "$early_pid"

    # project checks on the final netlist, side by side in their own folders
    local check_pids=()
    check scan_shift      make scan-shift &
    check_pids+=($!)
    check four_state      make four-state &
    check_pids+=($!)
    check mbist_netlist   make mbist-netlist &
    check_pids+=($!)
    check equivalence     make equivalence &
    check_pids+=($!)
    check clock_tree      make clock-tree-check &
    check_pids+=($!)
    check memory_pins     make memory-pins &
    check_pids+=($!)
    wait "${check_pids[@]}"

    echo "END flow $((SECONDS - lane_start))" >> "$results"
    echo "flow lane ended ($((SECONDS - lane_start)) s)"
}

# ------------------------------------------------------------------------------
#  Both lanes at once
# ------------------------------------------------------------------------------

start=$SECONDS
pids=()

# Each lane runs in a process group of its own (set -m), so that an interrupt
# or a stop of this script ends the whole lane. Without job control the
# lanes would ignore an interrupt and run on.
trap 'echo "ci: stopped"; for pid in "${pids[@]}"; do kill -TERM -- "-$pid" 2> /dev/null; done; exit 130' INT TERM HUP

for lane in $lanes; do
    case $lane in
        source|flow)
            rm -f "build/ci/$lane.results"
            touch "build/ci/$lane.results"
            ;;
        *)
            echo "ci: unknown lane $lane (source, flow)"
            exit 2
            ;;
    esac
done

set -m
for lane in $lanes; do
    "${lane}_lane" < /dev/null &
    pids+=($!)
done
set +m
wait "${pids[@]}"

# ------------------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------------------

# A lane that stopped before its end counts as one more failure.
passed=0
failed=0
failures=()
ran_and_failed=()
for lane in $lanes; do
    while read -r result name seconds; do
        case $result in
            PASS)
                passed=$((passed + 1))
                ;;
            FAIL)
                failed=$((failed + 1))
                failures+=("$name")
                [ "$seconds" = - ] || ran_and_failed+=("$name")
                ;;
        esac
    done < "build/ci/$lane.results"
    lane_time=$(awk '$1 == "END" { print $3 }' "build/ci/$lane.results")
    if [ -z "$lane_time" ]; then
        failed=$((failed + 1))
        echo "$lane lane: stopped before its end"
    else
        echo "$lane lane: $lane_time s"
    fi
done

for name in "${ran_and_failed[@]}"; do
    echo "=== failed: $name (build/ci/$name.log)"
    tail -30 "build/ci/$name.log"
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done

wall=$((SECONDS - start))
echo "$passed passed, $failed failed"
echo "wall time $wall s ($((wall / 60)) min $((wall % 60)) s)"
[ "$failed" -eq 0 ]
