#!/usr/bin/env bash
# ==============================================================================
#  run.sh
#  Scan shift simulation through every chain of the stitched netlist
# ==============================================================================
#
#  run.sh [DESIGN]   a stitched DEF or Verilog netlist; by default the latest
#                    stitched DEF of the flow
#
#  SIMULATE names the simulator's script and OPENROAD the OpenROAD binary
#  (the Makefile passes both). ORDER overrides the flow's chain order file,
#  and SCAN_SHIFT_OUT the output folder (build/scan_shift).

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${SIMULATE:-bash tools/simulate.sh}
openroad=${OPENROAD:-openroad}
results=${RESULTS:-build/kingbird}
order=${ORDER:-$results/scan_chains.txt}
out=${SCAN_SHIFT_OUT:-build/scan_shift}
mkdir -p "$out"

# stitched design, latest stage first
design=${1:-}
if [ -z "$design" ]; then
    for stage in final 5_2_route 5_1_global_route 4_cts 4_1_cts 3_place 3_2_scan; do
        if [ -f "$results/$stage.def" ]; then
            design=$results/$stage.def
            break
        fi
    done
fi
if [ -z "$design" ] || [ ! -f "$design" ]; then
    echo "scan shift: FAIL, no stitched netlist (${design:-no DEF from scan stitching on in $results})"
    exit 1
fi
name=$(basename "$design")
name=${name%.*}

# netlist
case "$design" in
    *.def)
        netlist=$out/$name.v
        if ! NETLIST_DEF=$design NETLIST_OUT=$netlist $openroad -no_init -exit scripts/write_netlist.tcl \
                > "$out/$name.netlist.log" 2>&1; then
            tail -5 "$out/$name.netlist.log"
            echo "scan shift: FAIL, no netlist written from $design"
            exit 1
        fi
        ;;
    *)
        netlist=$design
        ;;
esac

# chains
order_option=()
if [ -f "$order" ]; then
    order_option=(--order "$order")
    echo "scan shift: $netlist against $order"
else
    echo "scan shift: $netlist, no chain order file; chains traced from scan_in to scan_out"
fi
# spares that a metal-only change put to use belong on the chains
used_option=()
if [ -f "$results/7_1_eco_spares.txt" ]; then
    used_option=(--used-spares "$results/7_1_eco_spares.txt")
    echo "scan shift: spares in use from $results/7_1_eco_spares.txt"
fi
python3 tests/scan_shift/chains.py "$netlist" "${order_option[@]}" "${used_option[@]}" --depths "$out/$name.chains.hex"
trace_status=$?

# shift
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
file_list=$out/$name.f
log=$out/$name.log
{
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$netlist"
    echo tests/scan_shift/tb_scan_shift.sv
} > "$file_list"

$simulate --netlist --define FUNCTIONAL --plusarg "+chains=$out/$name.chains.hex" tb_scan_shift "$file_list" "$log"
shift_status=$?

grep -E "^scan shift: chain .* [1-9][0-9]* wrong|SCAN SHIFT|ERROR" "$log" | head -20
if [ $shift_status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" "$log"; then
    echo "scan shift $name: FAIL; see $log"
    exit 1
fi
if [ $trace_status -ne 0 ]; then
    echo "scan shift $name: FAIL; a chain differs from the order file, or a scan flip-flop is on no chain"
    exit 1
fi
echo "scan shift $name: PASS"
