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

rtl_dir="${RTL_DIR:-$repo/build/src/rtl}"

# RTL under test
# The shipped RTL is the patched copy, so rtl/ is never taken in its place.
if [ ! -d "$rtl_dir" ]; then
  echo "run.sh: RTL folder $rtl_dir not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
rtl_files=(kb_sync.sv kb_reset_sync.sv kb_ahb_slave.sv kb_bus_bridge.sv kb_registers.sv kb_channel_regs.sv)
sources=()
for name in "${rtl_files[@]}"; do
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "run.sh: $rtl_dir/$name not found, build the patched RTL or set RTL_DIR"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sources+=("$rtl_dir/$name")
done
sources+=("$here/tb_memory.sv" "$here/tb_control.sv")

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
