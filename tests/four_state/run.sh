#!/usr/bin/env bash
# ==============================================================================
#  run.sh
#  Four-state run of the reset bench on RTL or netlist
# ==============================================================================
#
#  run.sh rtl            the RTL of the design JSON
#  run.sh NETLIST.v      a synthesized or final netlist, with the kit's cells
#  run.sh LAYOUT.def     the netlist of a layout
#
#  SIMULATE names the simulator's script and OPENROAD the OpenROAD binary (the
#  Makefile passes both). DESIGN_JSON names the design (design.json),
#  FOUR_STATE_ID the ID register value of a later release (hex), and
#  FOUR_STATE_OUT the output folder (build/four_state).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${SIMULATE:-bash tools/simulate.sh}
openroad=${OPENROAD:-openroad}
design=${1:-rtl}
design_json=${DESIGN_JSON:-design.json}
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# sources
if [ "$design" = rtl ]; then
    name=rtl
    mapfile -t sources < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design_json")
    options=(--define FUNCTIONAL)
else
    if [ ! -f "$design" ]; then
        echo "four-state: FAIL, no netlist $design"
        exit 1
    fi
    name=$(basename "$design")
    name=${name%.*}
    netlist=$design
    if [ "${design##*.}" = def ]; then
        netlist=$out/$name.v
        if ! NETLIST_DEF=$design NETLIST_OUT=$netlist $openroad -no_init -exit scripts/write_netlist.tcl \
                > "$out/$name.netlist.log" 2>&1; then
            tail -5 "$out/$name.netlist.log"
            echo "four-state: FAIL, no netlist written from $design"
            exit 1
        fi
    fi
    sources=("$netlist")
    options=(--netlist --define FUNCTIONAL)
fi

file_list=$out/$name.f
log=$out/$name.log
{
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    printf '%s\n' "${sources[@]}"
    echo tests/four_state/tb_four_state.sv
} > "$file_list"

# run
if [ -n "${FOUR_STATE_ID:-}" ]; then
    options+=(--plusarg "+id=$FOUR_STATE_ID")
fi
$simulate "${options[@]}" tb_four_state "$file_list" "$log"
status=$?

summary=$(grep -E "^four-state: [0-9]+ reads" "$log" | tail -1)
if [ $status -eq 0 ] && grep -q "^FOUR STATE PASS" "$log"; then
    echo "four-state $name: PASS; ${summary#four-state: }"
    exit 0
fi
grep -E "four-state:|FOUR STATE" "$log" | head -12
echo "four-state $name: FAIL; see $log"
exit 1
