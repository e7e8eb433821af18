#!/bin/bash
# ==============================================================================
#  5_4_patch.sh
#  Metal patches over the rule checker's markers
# ==============================================================================

# Usage: flow/5_4_patch.sh RESULTS "RULE CHECK COMMAND" "REROUTE COMMAND"
# OpenROAD's rule checker, which sign-off's routing check runs, finds
# same-net spacing markers at some of the router's jogs and pin vias that the
# router's own check passes. Each round lists the markers on the routed DEF
# and patches them. A net under a marker that outlasts two rounds of patches
# unchanged is routed again by the router instead. The stage ends when a round finds no
# marker, or after the last round with the markers that are left in
# $RESULTS/reports/5_4_patch.rpt.

set -euo pipefail

results=$1
rule_check=$2
reroute=$3
rounds=8

work=$results/patch
mkdir -p "$work" "$results/reports"
rm -f "$work"/round*

# The checker's markers depend on its gcell grid: on one layout, the DEF's
# 7.2 um grid found none where 5.28 um found 189 and 4 um 138. Each round
# checks at all three and patches what any of them finds. The coarser grids
# take longer, so they get more of the 15 threads. The thread count changes
# only the time: on the closure layout's repaired DEF, 4 and 8 threads gave
# the same report.
grids="def 5.28 4.0"
declare -A threads=([def]=6 [5.28]=5 [4.0]=4)

layout=$results/5_3_repair.def
for round in $(seq 1 $rounds); do
    stem=$work/round$round
    pids=()
    for grid in $grids; do
        gcell=$grid
        [ "$grid" = def ] && gcell=
        MARKERS_DEF=$layout MARKERS_OUT=$stem.$grid MARKERS_GCELL=$gcell MARKERS_THREADS=${threads[$grid]} \
            $rule_check scripts/route_markers.tcl > "$stem.$grid.log" 2>&1 &
        pids+=($!)
    done
    for index in "${!pids[@]}"; do
        grid=$(echo $grids | cut -d' ' -f$((index + 1)))
        wait "${pids[$index]}" || { tail -20 "$stem.$grid.log"; exit 1; }
    done
    count=0
    : > "$stem.rpt"
    for grid in $grids; do
        summary=$(grep '^ROUTE_MARKERS ' "$stem.$grid.log") \
            || { echo "patch: round $round printed no marker count at grid $grid"; exit 1; }
        echo "patch: round $round, grid $grid, ${summary#ROUTE_MARKERS }"
        count=$((count + $(echo "$summary" | awk '{print $2}')))
        cat "$stem.$grid.rpt" >> "$stem.rpt"
    done
    sort -u $stem.*.nets > "$stem.nets"
    cp "$stem.rpt" "$results/reports/5_4_patch.rpt"
    if [ "$count" -eq 0 ]; then
        break
    fi
    if [ "$round" -eq "$rounds" ]; then
        echo "patch: $count markers are left after $rounds rounds"
        break
    fi

    # Nets under a marker that is the same, in kind and box, in this round
    # and the two before it, when the router has not routed them again in
    # those two rounds: patches have not moved it, so the router tries. A
    # marker that a patch has changed (a moved via leaves a short stub) is
    # patched again instead.
    awk '/violation type:/ { kind = $0; next } /srcs:/ { sources = $0; next }
         /bbox =/ { print sources "|" kind "|" $0 }' "$stem.rpt" | sort -u > "$stem.keys"
    : > "$stem.reroute"
    if [ "$round" -gt 2 ]; then
        comm -12 "$stem.keys" "$work/round$((round - 1)).keys" \
            | comm -12 - "$work/round$((round - 2)).keys" > "$stem.same"
        { grep -o 'net:[^ |]*' "$stem.same" || true; } | cut -c5- | sort -u \
            | comm -23 - <(cat "$work/round$((round - 1)).reroute" "$work/round$((round - 2)).reroute" | sort -u) \
            > "$stem.reroute"
    fi

    previous=()
    if [ "$round" -gt 1 ]; then
        previous=(--previous "$work/round$((round - 1)).rpt")
    fi
    python3 scripts/patch_markers.py "$layout" "$stem.rpt" "$stem.def" "${previous[@]}" --leave "$stem.reroute"
    layout=$stem.def

    if [ -s "$stem.reroute" ]; then
        echo "patch: routing $(wc -l < "$stem.reroute") nets again: $(tr '\n' ' ' < "$stem.reroute")"
        REROUTE_DEF=$layout REROUTE_NETS=$stem.reroute REROUTE_SEED=$round REROUTE_OUT=$stem.rerouted.def \
            $reroute > "$stem.reroute.log" 2>&1 || { tail -20 "$stem.reroute.log"; exit 1; }
        layout=$stem.rerouted.def
    fi
done

cp "$layout" "$results/5_4_patch.def"
