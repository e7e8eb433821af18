#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the wrapper and IJTAG unit testbenches
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${INFRA_UNIT_WORK:-$root/build/tests/unit/infra}
rtl_dir=${RTL_DIR:-$root/build/src/rtl}
stdcell=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# RTL under test
# The shipped RTL is the patched copy, so rtl/ is never taken in its place.
if [ ! -d "$rtl_dir" ]; then
  echo "RTL folder $rtl_dir not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl=""
for name in kb_clock_gate.sv kb_clock_mux.sv kb_sync.sv kb_reset_sync.sv kb_sram_port.sv kb_sram_512x32.sv \
            kb_sram_256x32.sv kb_sram_256x16.sv kb_mbist.sv kb_ijtag_network.sv; do
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "$rtl_dir/$name not found, build the patched RTL or set RTL_DIR"
    echo "0 passed, 1 failed"
    exit 1
  fi
  rtl="$rtl $rtl_dir/$name"
done
kit="$stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v
     $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
     $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

passed=0
failed=0

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$sram" ]; then
  echo "PDK_ROOT does not hold the SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

build() {
  local top=$1
  shift
  mkdir -p "$work/$top"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
    --top-module "$top" --Mdir "$work/$top" -o tb "$@" $rtl $kit > "$work/$top/build.log" 2>&1
}

run() {
  local top=$1
  local log="$work/$top.log"
  if [ ! -x "$work/$top/tb" ]; then
    failed=$((failed + 1))
    echo "FAIL  $top: build failed, see $work/$top/build.log"
    return
  fi
  "$work/$top/tb" > "$log" 2>&1
  local status=$?
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$log" | tail -1)
  if [ $status -eq 0 ] && echo "$summary" | grep -q ' 0 failed'; then
    passed=$((passed + 1))
    echo "pass  $top: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $top: ${summary:-no result}"
    grep -E 'FAIL' "$log" | head -20 | sed 's/^/      /'
  fi
}

rm -f "$work"/tb_*/tb
build tb_sram_wrapper "$here/tb_sram_wrapper.sv" "$here/sram_wrapper_checker.sv" &
build tb_ijtag_mbist "$here/tb_ijtag_mbist.sv" &
wait

run tb_sram_wrapper
run tb_ijtag_mbist

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
