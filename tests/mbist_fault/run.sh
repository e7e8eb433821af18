#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the MBIST fault testbench
# ============================================================================
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MBIST_FAULT_WORK:-$root/build/tests/mbist_fault}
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
for name in kb_clock_gate.sv kb_sync.sv kb_sram_port.sv kb_sram_512x32.sv kb_sram_256x32.sv \
            kb_sram_256x16.sv kb_mbist.sv; do
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "$rtl_dir/$name not found, build the patched RTL or set RTL_DIR"
    echo "0 passed, 1 failed"
    exit 1
  fi
  rtl="$rtl $rtl_dir/$name"
done
cells="$stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v"
kit_models="$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v
            $sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
faulty_models="$here/faulty_sram_core.sv $here/faulty_sram_512x32.sv $here/faulty_sram_256x32.sv
               $here/faulty_sram_256x16.sv"

passed=0
failed=0

build() {
  local name=$1
  shift
  mkdir -p "$work/$name"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module tb_mbist_fault --Mdir "$work/$name" -o tb \
       "$here/tb_mbist_fault.sv" $rtl $cells "$@" > "$work/$name/build.log" 2>&1; then
    echo "build $name failed, see $work/$name/build.log"
    return 1
  fi
}

run() {
  local name=$1
  local binary=$2
  shift 2
  local log="$work/$name.log"
  "$binary" "$@" > "$log" 2>&1
  if [ $? -eq 0 ] && grep -q '^RESULT pass' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name: $(grep '^select' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -E 'FAIL|select' "$log" | sed 's/^/      /'
  fi
}

if [ -z "${PDK_ROOT:-}" ] || [ ! -d "$sram" ]; then
  echo "PDK_ROOT does not hold the SG13G2 kit"
  echo "0 passed, 1 failed"
  exit 1
fi

# Kit models and the faulty stand-ins build side by side
build kit $kit_models &
kit_job=$!
build faulty $faulty_models &
faulty_job=$!
wait $kit_job
kit_status=$?
wait $faulty_job
faulty_status=$?
if [ $kit_status -ne 0 ] || [ $faulty_status -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

kit=$work/kit/tb
faulty=$work/faulty/tb

# Clean runs
run kit_all_memories       "$kit"
run kit_log_subset         "$kit"    +select=61
run stand_in_no_fault      "$faulty"

# One stuck-at cell
run stuck1_sym_equalized   "$faulty" +fault_instance=tb_mbist_fault.g_bank[3].u_sram.u_macro \
                                     +fault_address=421 +fault_bit=17 +fault_value=1 \
                                     +expect_fail=1 +expect_memory=3 +expect_address=421
run stuck0_raw0_first_word "$faulty" +fault_instance=tb_mbist_fault.g_bank[0].u_sram.u_macro \
                                     +fault_address=0 +fault_bit=0 +fault_value=0 \
                                     +expect_fail=1 +expect_memory=0 +expect_address=0
run stuck0_tap_store       "$faulty" +fault_instance=tb_mbist_fault.u_tap_store.u_macro \
                                     +fault_address=128 +fault_bit=31 +fault_value=0 \
                                     +expect_fail=1 +expect_memory=5 +expect_address=128
run stuck1_limit_table     "$faulty" +fault_instance=tb_mbist_fault.u_limit_table.u_macro \
                                     +fault_address=255 +fault_bit=15 +fault_value=1 \
                                     +expect_fail=1 +expect_memory=6 +expect_address=255
run stuck1_raw1_last_word  "$faulty" +fault_instance=tb_mbist_fault.g_bank[1].u_sram.u_macro \
                                     +fault_address=511 +fault_bit=5 +fault_value=1 +select=2 \
                                     +expect_fail=1 +expect_memory=1 +expect_address=511

# A fault outside the selected memories is not reported
run fault_not_selected     "$faulty" +fault_instance=tb_mbist_fault.g_bank[3].u_sram.u_macro \
                                     +fault_address=421 +fault_bit=17 +fault_value=1 +select=77

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
