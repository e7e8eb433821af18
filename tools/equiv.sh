#!/usr/bin/env bash
# ==============================================================================
#  equiv.sh
#  eqcheck proof of a kingbird netlist against the RTL
# ==============================================================================
#
#  equiv.sh NETLIST     a netlist (.v) or a layout (.def)
#
#  EQ_TAPS must match the netlist's synthesis ("default" keeps the RTL's), and
#  OPENROAD names the OpenROAD binary that writes a layout's netlist.
#  DESIGN_JSON names the design whose RTL is the reference (design.json),
#  EQUIV_OUT the output folder (build/equiv), and EQ_THREADS and EQ_BUDGET the
#  proof's threads and wall-clock budget in seconds (4 and 600).

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -ne 1 ]; then
    echo "usage: tools/equiv.sh NETLIST" >&2
    exit 2
fi
design=$1
eq_taps=${EQ_TAPS:-default}
openroad=${OPENROAD:-openroad}
design_json=${DESIGN_JSON:-design.json}
threads=${EQ_THREADS:-4}
budget=${EQ_BUDGET:-600}
start=$SECONDS

fail() {
    echo "equivalence: FAIL $design, $1 ($((SECONDS - start)) s)"
    exit 1
}

if [ ! -f "$design" ]; then
    fail "no such file"
fi
case "$design" in
    *.v|*.def) ;;
    *) fail "neither a .v netlist nor a .def layout" ;;
esac
name=$(basename "$design")
name=${name%.*}

# eqcheck refuses a path through a symbolic link, and build is one.
out=${EQUIV_OUT:-build/equiv}
mkdir -p "$out"
out=$(realpath "$out")
work=$out/netlists/$name
rm -rf "$work"
mkdir -p "$work/in"

cells=$(realpath -q "${FLOW_HOME:-}/platforms/ihp-sg13g2/lib")
srams=$(realpath -q "${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/lib")
if [ ! -d "$cells" ] || [ ! -d "$srams" ]; then
    fail "no Liberty files under FLOW_HOME and PDK_ROOT"
fi
mapfile -t rtl_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design_json")

# ------------------------------------------------------------------------------
#  Synthesis stages
# ------------------------------------------------------------------------------

# The flow's own synthesis script runs unchanged, with -stages added to its
# synthesize command, so the stages lead to the flow's netlist.
synth=$out/synthesis
rm -rf "$synth"
mkdir -p "$synth"
if ! gatesyn -e "set argv [list $synth $eq_taps ${rtl_files[*]}]" \
               "rename synthesize synthesize_flow" \
               "proc synthesize {args} {synthesize_flow -stages $synth/stages {*}\$args}" \
               "source tools/synth.tcl" > "$synth/synth.log" 2>&1; then
    tail -5 "$synth/synth.log"
    fail "synthesis with stages did not run; see $synth/synth.log"
fi

# ------------------------------------------------------------------------------
#  Reference
# ------------------------------------------------------------------------------

# scan_out is taken off both sides, as the netlist drives it from the
# stitched chains, which the RTL ties off. Bits of unpacked arrays are named
# over the whole array, as synthesis names them (read_rtl -arrays registers).
parameters=()
if [ "$eq_taps" != default ]; then
    parameters=(-G "EQ_TAPS=$eq_taps")
fi
if ! gatesyn ref --top kingbird "${parameters[@]}" \
        --lib "$cells/sg13g2_stdcell_slow_1p08V_125C.lib" \
        --lib "$srams/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
        --lib "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
        --lib "$srams/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib" \
        --remove-port scan_out --names flat --threads 4 \
        --findings "$work/reference.findings" \
        -o "$work/in/reference.v" "${rtl_files[@]}" > "$work/reference.log" 2>&1; then
    tail -5 "$work/reference.log"
    fail "no reference written; see $work/reference.log"
fi

# ------------------------------------------------------------------------------
#  Netlist
# ------------------------------------------------------------------------------

netlist=$design
if [ "${design##*.}" = def ]; then
    netlist=$work/layout.v
    if ! NETLIST_DEF=$design NETLIST_OUT=$netlist $openroad -no_init -exit scripts/write_netlist.tcl \
            > "$work/layout.log" 2>&1; then
        tail -5 "$work/layout.log"
        fail "no netlist written from the layout; see $work/layout.log"
    fi
fi

# scan_out becomes an internal wire of the copy
if ! python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header_start = text.index('(', text.index('module kingbird'))
header_end = text.index(');', header_start)
ports = [port.strip() for port in text[header_start + 1:header_end].split(',')]
if 'scan_out' not in ports:
    sys.exit('scan_out is not a port of kingbird')
ports.remove('scan_out')

body, count = re.subn(r'^(\s*)output(\s+\[15:0\]\s+scan_out\s*;)', r'\1wire\2',
                      text[header_end:], count=1, flags=re.M)
if count != 1:
    sys.exit('no declaration of scan_out as an output')

with open(sys.argv[2], 'w') as copy:
    copy.write(text[:header_start + 1] + ',\n    '.join(ports) + body)
EOF
then
    fail "scan_out could not be taken off the netlist"
fi

# ------------------------------------------------------------------------------
#  Proof
# ------------------------------------------------------------------------------

sed -e "s|@CELLS@|$cells|g" \
    -e "s|@SRAMS@|$srams|g" \
    -e "s|@STAGES@|$synth/stages|g" \
    -e "s|^threads: .*|threads:       $threads|" \
    -e "s|^budget_wall_s: .*|budget_wall_s: $budget|" \
    tools/equiv_job.yaml > "$work/job.yaml"

# eqcheck runs in the real folder, with its inputs one folder below.
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?

verdict=$(grep -o "Verdict: .*" "$work/run.log" | tail -1)
echo "equivalence: ${verdict:-no verdict from eqcheck}"
if [ $status -ne 0 ]; then
    grep -o "diagnosis: .*" "$work/run.log" | head -6 | sed "s/^/equivalence: /"
fi
echo "equivalence: functional mode (scan_en and test_mode held 0) on clk, hclk and tck;" \
     "glitches on clocks and resets and clock-domain crossings are not checked by this run"

case $status in
    0) echo "equivalence: PASS $design equals the RTL ($((SECONDS - start)) s)"
       exit 0 ;;
    1) fail "not equivalent; see $work/eqcheck.log" ;;
    2) fail "no answer, which counts as a failure; see $work/eqcheck.log" ;;
    3) fail "netlist refused; see $work/run.log" ;;
    4) fail "job, library or reference refused; see $work/run.log" ;;
    *) fail "eqcheck ended with $status; see $work/run.log" ;;
esac
