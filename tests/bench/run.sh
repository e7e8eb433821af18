#!/usr/bin/env bash
# ============================================================================
# run.sh : builds the top-level testbench and runs every test
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=build/bench/run
mkdir -p "$out/logs"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cells_udp=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
seed=${SEED:-1}

# START=random or ones starts the design from a random or all-ones state
case "${START:-zero}" in
  random) start_state="+verilator+rand+reset+2" ;;
  ones)   start_state="+verilator+rand+reset+1" ;;
  *)      start_state="" ;;
esac

# sources
if [ -f design.json ]; then
  mapfile -t rtl < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  mapfile -t bench < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["bench"]["files"]]')
  mapfile -t plusargs < <(python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]')
else
  rtl=(rtl/*.sv)
  bench=(tb/kingbird_tb.sv)
  plusargs=("+test=workload" "+test=idle" "+test=partial" "+test=trigger" "+test=reset"
            "+test=tck_stopped" "+test=ahb_access" "+test=ppm" "+test=ahb_wait"
            "+test=spacing" "+test=mbist" "+test=drain")
fi
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
        "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
        "$cells_udp"
        "$cells")

# build
echo "building in $out"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
       --x-initial unique --x-assign unique \
       --top-module kingbird_tb -Mdir "$out/obj" -o kingbird_tb \
       "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  echo "build failed; see $out/build.log"
  echo "0 passed, ${#plusargs[@]} failed"
  exit 1
fi

# runs
passed=0
failed=0
total_start=$(date +%s.%N)
for args in "${plusargs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  log="$out/logs/${name//[^A-Za-z0-9_=,.-]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/kingbird_tb" +verilator+seed+$seed $start_state $args +period_ns=8 > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  last=$(grep -v '^$' "$log" | grep -v '^- ' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf "%-4s %-24s %6.2f s\n" "$verdict" "$name" "$seconds"
  grep "^FIGURE" "$log" | sed 's/^/       /'
  if [ "$verdict" = FAIL ]; then
    grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/       /'
  fi
done
total_end=$(date +%s.%N)
printf "total %.2f s\n" "$(echo "$total_end - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
