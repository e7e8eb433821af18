#!/usr/bin/env bash
# =============================================================================
# run.sh - equalizer unit test against the model
# =============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${EQUALIZER_WORK:-$root/build/unit/equalizer}
symbols=${EQUALIZER_SYMBOLS:-1200}
rtl_dir=${RTL_DIR:-$root/build/src/rtl}

# RTL under test
# The shipped RTL is the patched copy, so rtl/ is never taken in its place.
if [ ! -d "$rtl_dir" ]; then
  echo "RTL folder $rtl_dir not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ ! -f "$rtl_dir/kb_equalizer.sv" ]; then
  echo "$rtl_dir/kb_equalizer.sv not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi

mkdir -p "$work"
rm -rf "$work/cases" "$work"/*.log

# vectors
if ! python3 "$here/gen_equalizer.py" "$work/cases" --symbols "$symbols"; then
  echo "vector generation failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# One build holds a bench for each tap count in use. The generated C++ is
# compiled without optimization, because the runs are short and the build
# dominates the time.
if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_equalizer_top --Mdir "$work/obj" -o tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$rtl_dir/kb_equalizer.sv" "$here/tb_equalizer.sv" "$here/tb_equalizer_top.sv" \
    > "$work/build.log" 2>&1; then
  echo "build failed, see $work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# cases, four at a time
run_case() {
  local case_dir=$1
  local name
  name=$(basename "$case_dir")
  "$work/obj/tb" +taps="$(cat "$case_dir/taps")" +case="$case_dir" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

export -f run_case
export work
ls -d "$work"/cases/*/ | xargs -P 4 -I{} bash -c 'run_case {}'

passed=0
failed=0
for case_dir in "$work"/cases/*/; do
  name=$(basename "$case_dir")
  log=$work/$name.log
  status=$(cat "$work/$name.status" 2>/dev/null || echo 1)
  result=$(grep '^RESULT' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [[ "$result" == "RESULT PASS"* ]]; then
    passed=$((passed + 1))
    echo "pass $name: ${result#RESULT PASS }"
  else
    failed=$((failed + 1))
    echo "FAIL $name: ${result:-no result, exit $status}"
    grep -v '^RESULT' "$log" | head -5
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
