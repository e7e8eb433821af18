#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the sample input and timing recovery unit test
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/timing
rtl_dir=${RTL_DIR:-$root/build/src/rtl}
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$work"

passed=0
failed=0

count() {
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$summary" ]; then
    echo "run.sh: $2 gave no result, see $1"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
  fi
}

# RTL under test
# The shipped RTL is the patched copy, so rtl/ is never taken in its place.
if [ ! -d "$rtl_dir" ]; then
  echo "run.sh: RTL folder $rtl_dir not found, build the patched RTL or set RTL_DIR"
  echo "0 passed, 1 failed"
  exit 1
fi
for name in kb_sample_in.sv kb_timing_recovery.sv kb_clock_gate.sv; do
  if [ ! -f "$rtl_dir/$name" ]; then
    echo "run.sh: $rtl_dir/$name not found, build the patched RTL or set RTL_DIR"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# vectors, lock and coverage of stuffed and skipped windows
rm -rf "$work/vectors"
python3 "$here/gen_vectors.py" --output "$work/vectors" > "$work/vectors.log" 2>&1
grep -E '^gen_vectors:' "$work/vectors.log"
count "$work/vectors.log" "gen_vectors.py"

# testbench, rebuilt when the paths or contents of its sources change, so
# that a binary built from another RTL_DIR is never reused
sources=("$rtl_dir/kb_sample_in.sv" "$rtl_dir/kb_timing_recovery.sv" "$rtl_dir/kb_clock_gate.sv"
         "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/tb_timing.sv")
binary=$work/obj/tb_timing
checksums=$(sha256sum "${sources[@]}" 2>&1)
stale=0
if [ ! -x "$binary" ] || [ "$(cat "$work/obj/sources.sha256" 2>/dev/null)" != "$checksums" ]; then
  stale=1
fi
if [ "$stale" -eq 1 ]; then
  rm -rf "$work/obj"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module tb_timing -Mdir "$work/obj" -o tb_timing "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "run.sh: the testbench does not build, see $work/build.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
  echo "$checksums" > "$work/obj/sources.sha256"
fi

# one simulation a case
while read -r name; do
  log=$work/$name.log
  "$binary" +case="$work/vectors/$name" +name="$name" > "$log" 2>&1
  grep -E '^(MISMATCH|tb_timing:|%Error|%Warning)' "$log"
  count "$log" "case $name"
done < "$work/vectors/cases.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
