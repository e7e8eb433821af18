#!/usr/bin/env bash
# ============================================================================
# run.sh : builds and runs the sample input and timing recovery unit test
# ============================================================================

set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/timing
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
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

# vectors, lock and coverage of stuffed and skipped windows
rm -rf "$work/vectors"
python3 "$here/gen_vectors.py" --output "$work/vectors" > "$work/vectors.log" 2>&1
grep -E '^gen_vectors:' "$work/vectors.log"
count "$work/vectors.log" "gen_vectors.py"

# testbench, rebuilt when a source is newer than the binary
sources=("$root/rtl/kb_sample_in.sv" "$root/rtl/kb_timing_recovery.sv" "$root/rtl/kb_clock_gate.sv"
         "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" "$here/tb_timing.sv")
binary=$work/obj/tb_timing
stale=0
for source in "${sources[@]}"; do
  if [ ! -e "$binary" ] || [ "$source" -nt "$binary" ]; then
    stale=1
  fi
done
if [ "$stale" -eq 1 ]; then
  rm -rf "$work/obj"
  if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --top-module tb_timing -Mdir "$work/obj" -o tb_timing "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "run.sh: the testbench does not build, see $work/build.log"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
  fi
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
