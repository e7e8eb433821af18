#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the carrier and measurement unit test
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/carrier
mkdir -p "$work"

passed=0
failed=0

# RTL under test
# The shipped RTL is the patched copy, so rtl/ is never taken in its place.
rtl_dir=${RTL_DIR:-$root/build/src/rtl}
if [ ! -d "$rtl_dir" ]; then
  echo "run.sh: RTL folder $rtl_dir not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
for name in kb_sincos_table.sv kb_carrier_loop.sv kb_measure.sv; do
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "run.sh: $rtl_dir/$name not found, build the patched RTL or set RTL_DIR"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# table generated from the model, in rtl/ and in the RTL under test
python3 "$root/model/gen_sincos.py" --output "$work/kb_sincos_table.sv"
for table in "$root/rtl/kb_sincos_table.sv" "$rtl_dir/kb_sincos_table.sv"; do
  if [ -s "$work/kb_sincos_table.sv" ] && cmp -s "$work/kb_sincos_table.sv" "$table"; then
    passed=$((passed + 1))
  else
    echo "run.sh: $table differs from the output of model/gen_sincos.py"
    failed=$((failed + 1))
  fi
done

# vectors, coverage of the stream and lock at the default gains
if python3 "$here/gen_vectors.py" --output "$work/vectors"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# testbench
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module tb_carrier -Mdir "$work/obj" -o tb_carrier \
     "$rtl_dir/kb_sincos_table.sv" "$rtl_dir/kb_carrier_loop.sv" "$rtl_dir/kb_measure.sv" \
     "$here/tb_carrier.sv" > "$work/build.log" 2>&1; then
  echo "run.sh: the testbench does not build, see $work/build.log"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

"$work/obj/tb_carrier" +vectors="$work/vectors" > "$work/simulation.log" 2>&1
grep -E '^(MISMATCH|tb_carrier:)' "$work/simulation.log"

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/simulation.log" | tail -n 1)
if [ -z "$summary" ]; then
  echo "run.sh: the simulation gave no result, see $work/simulation.log"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
