#!/usr/bin/env bash
# ==============================================================================
#  run.sh
#  Memory BIST on the final netlist through each segment
# ==============================================================================
#
#  run.sh [DESIGN]   a layout DEF or a Verilog netlist; by default final.def of
#                    the flow, else the newer of its 5_2_route.def and 4_cts.def
#
#  SIMULATE names the simulator's script and OPENROAD the OpenROAD binary,
#  and MBIST_NETLIST_OUT the output folder (build/mbist_netlist).
#  FAULTY=1 gives u_ch1.u_limit_table a stuck-at cell, and FAULTY=PATH the
#  memory wrapper at PATH (u_ch0.u_raw1, for example), so that the run must
#  fail in that memory's segment.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

simulate=${SIMULATE:-bash tools/simulate.sh}
openroad=${OPENROAD:-openroad}
results=${RESULTS:-build/kingbird}
out=${MBIST_NETLIST_OUT:-build/mbist_netlist}
mkdir -p "$out"

# design
design=${1:-}
if [ -z "$design" ]; then
    if [ -f "$results/final.def" ]; then
        design=$results/final.def
    else
        design=$(ls -t "$results/5_2_route.def" "$results/4_cts.def" 2>/dev/null | head -1)
    fi
fi
if [ -z "$design" ] || [ ! -f "$design" ]; then
    echo "mbist netlist: FAIL, no netlist (${design:-no final, routed or clock tree DEF in $results})"
    exit 1
fi
name=$(basename "$design")
name=${name%.*}

# faulty memory
fault=${FAULTY:-0}
fault_address=200
fault_bit=9
fault_value=1
case "$fault" in
    0)
        fault=
        ;;
    1)
        fault=u_ch1.u_limit_table
        ;;
esac
case "$fault" in
    "")
        ;;
    u_ch[01].u_raw[01] | u_ch[01].u_sym_interp | u_ch[01].u_sym_equalized | u_ch[01].u_sym_measure \
        | u_trigger.u_event_log)
        fault_size=512x32
        ;;
    u_ch[01].u_tap_store)
        fault_size=256x32
        ;;
    u_ch[01].u_limit_table)
        fault_size=256x16
        ;;
    *)
        echo "mbist netlist: FAIL, no memory wrapper $fault"
        exit 1
        ;;
esac
if [ -n "$fault" ]; then
    name=${name}_faulty
fi

# netlist
netlist=$design
if [ "${design##*.}" = def ]; then
    netlist=$out/$name.v
    if ! NETLIST_DEF=$design NETLIST_OUT=$netlist $openroad -no_init -exit scripts/write_netlist.tcl \
            > "$out/$name.netlist.log" 2>&1; then
        tail -5 "$out/$name.netlist.log"
        echo "mbist netlist: FAIL, no netlist written from $design"
        exit 1
    fi
fi

# file list, with the faulty model in place of the kit's for one macro size
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
faulty=tests/mbist_fault
file_list=$out/$name.f
log=$out/$name.log
options=(--netlist --define FUNCTIONAL)
{
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    for size in 512x32 256x32 256x16; do
        if [ -n "$fault" ] && [ "$size" = "$fault_size" ]; then
            echo "$faulty/faulty_sram_$size.sv"
        else
            echo "$sram/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
        fi
    done
    if [ -n "$fault" ]; then
        echo "$faulty/faulty_sram_core.sv"
    fi
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    echo "$netlist"
    echo tests/mbist_netlist/tb_mbist_netlist.sv
} > "$file_list"
if [ -n "$fault" ]; then
    options+=(--plusarg "+fault_instance=tb_mbist_netlist.dut.$fault.u_macro"
              --plusarg "+fault_address=$fault_address"
              --plusarg "+fault_bit=$fault_bit"
              --plusarg "+fault_value=$fault_value")
    echo "mbist netlist: $fault address $fault_address bit $fault_bit stuck at $fault_value"
fi

# run
start=$SECONDS
$simulate "${options[@]}" tb_mbist_netlist "$file_list" "$log"
status=$?
wall=$((SECONDS - start))

grep -E "^fault:|^segment [0-9]" "$log"
if [ $status -eq 0 ] && grep -q "^MBIST NETLIST PASS" "$log"; then
    simulated=$(grep "^MBIST NETLIST PASS" "$log" | sed 's/.* at //')
    echo "mbist netlist $name: PASS; $simulated simulated, ${wall} s simulation and ${SECONDS} s in all"
    exit 0
fi
grep -E "ERROR|FATAL|mbist netlist:|MBIST NETLIST" "$log" | head -12
echo "mbist netlist $name: FAIL after ${wall} s simulation and ${SECONDS} s in all; see $log"
exit 1
