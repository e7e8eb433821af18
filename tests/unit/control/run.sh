#!/usr/bin/env bash
# ============================================================================
# run.sh
# Builds and runs the host path unit testbench
# ============================================================================

set -u

here="$(cd "$(dirname "$0")" && pwd)"
repo="$(cd "$here/../../.." && pwd)"
work="$repo/build/tests/unit_control"
mkdir -p "$work"

sources=(
  "$repo/rtl/kb_sync.sv"
  "$repo/rtl/kb_reset_sync.sv"
  "$repo/rtl/kb_ahb_slave.sv"
  "$repo/rtl/kb_bus_bridge.sv"
  "$repo/rtl/kb_registers.sv"
  "$repo/rtl/kb_channel_regs.sv"
  "$here/tb_memory.sv"
  "$here/tb_control.sv"
)

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O0 \
       --timescale 1ns/1ps --top-module tb_control --Mdir "$work/obj_dir" -o tb_control \
       "${sources[@]}" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$work/obj_dir/tb_control" > "$work/run.log" 2>&1
status=$?
grep -v '^- ' "$work/run.log" | grep -v '^\s*$' | grep -v 'passed, .* failed' || true

summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1)"
if [ -z "$summary" ] || [ "$status" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

echo "$summary"
failed="$(echo "$summary" | sed -E 's/^[0-9]+ passed, ([0-9]+) failed$/\1/')"
[ "$failed" -eq 0 ]
