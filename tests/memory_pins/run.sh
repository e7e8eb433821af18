#!/usr/bin/env bash
# ==============================================================================
#  run.sh
#  Memory pin check on small hand-written netlists
# ==============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

openroad=${OPENROAD:-openroad}
out=${MEMORY_PINS_TEST_OUT:-build/memory_pins_test}
cases=tests/cases/memory_pins
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0

# ------------------------------------------------------------------------------
#  Case steps
# ------------------------------------------------------------------------------

result() {
    if [ "$1" = ok ]; then
        passed=$((passed + 1))
        echo "ok      $2"
    else
        failed=$((failed + 1))
        echo "FAILED  $2"
    fi
}

# A variant is good.v with one edit. An edit that matches nothing is a
# failed case, so that a stale pattern cannot pass as the good netlist.
variant() {
    local name=$1
    local edit=$2
    sed "$edit" "$cases/good.v" > "$out/$name.v"
    if cmp -s "$cases/good.v" "$out/$name.v"; then
        result failed "$name: the edit changed nothing"
        return 1
    fi
}

layout() {
    local name=$1
    if ! TEST_NETLIST=$out/$name.v TEST_DEF=$out/$name.def $openroad -no_init -exit \
            tests/memory_pins/write_def.tcl > "$out/$name.def.log" 2>&1; then
        result failed "$name.def: no DEF written (see $out/$name.def.log)"
        return 1
    fi
}

# expect NAME DESIGN VERDICT TEXT: the verdict line and exit status must
# agree with VERDICT, and the output must hold TEXT.
expect() {
    local name=$1
    local design=$2
    local verdict=$3
    local text=$4
    local log=$out/$name.log
    python3 scripts/check_memory_pins.py "$design" --out "$out/$name" --openroad "$openroad" --show 100 > "$log" 2>&1
    local status=$?
    local line
    line=$(grep "^memory pins: " "$log" | tail -1)
    local agrees=no
    if [ "$verdict" = PASS ] && [ $status -eq 0 ] && [[ $line == "memory pins: PASS"* ]]; then
        agrees=yes
    fi
    if [ "$verdict" = FAIL ] && [ $status -ne 0 ] && [[ $line == "memory pins: FAIL"* ]]; then
        agrees=yes
    fi
    if [ $agrees = yes ] && grep -qF -- "$text" "$log"; then
        result ok "$name: $verdict"
    else
        result failed "$name: expected $verdict with '$text', got status $status: ${line:-no verdict}"
    fi
}

# ------------------------------------------------------------------------------
#  Netlists that pass
# ------------------------------------------------------------------------------

cp "$cases/good.v" "$out/good.v"
expect good "$out/good.v" PASS "1 macros, 48 pins, 4 registers"

variant literals "s/RESET_B(reset_high)/RESET_B(1'b1)/; s/\.A_BIST_ADDR({[a-z, ]*})/.A_BIST_ADDR(8'h00)/" &&
    expect literals "$out/literals.v" PASS "0 violations"

variant replication "s/\.A_BIST_DIN({low, high, [a-z, ]*})/.A_BIST_DIN({{2{low}}, {14{high}}})/" &&
    expect replication "$out/replication.v" PASS "0 violations"

layout good && expect good_layout "$out/good.def" PASS "1 macros, 48 pins, 4 registers"

# ------------------------------------------------------------------------------
#  Netlists that fail
# ------------------------------------------------------------------------------

variant reset_address "s/RESET_B(reset_high)/RESET_B(rst_n)/" &&
    expect reset_address "$out/reset_address.v" FAIL "register with reset, host_address_reg (sg13g2_sdfrbpq_1), reset RESET_B=rst_n from port rst_n"

variant reset_select "/select_reg/s/RESET_B(high)/RESET_B(rst_n)/" &&
    expect reset_select "$out/reset_select.v" FAIL "A_ADDR[7]: register with reset, select_reg"

variant reset_held "/function_address_reg/s/RESET_B(high)/RESET_B(1'b0)/" &&
    expect reset_held "$out/reset_held.v" FAIL "register with reset, function_address_reg"

variant reset_latch "/data_lockup/s/RESET_B(high)/RESET_B(rst_n)/" &&
    expect reset_latch "$out/reset_latch.v" FAIL "A_DIN[0]: latch with reset, data_lockup"

variant input_data "s/\.A(lockup)/.A(host_data)/" &&
    expect input_data "$out/input_data.v" FAIL "A_DIN[15]: input port, host_data"

variant macro_output "s/\.A_BIST_DIN({low, high,/.A_BIST_DIN({low, read_data[3],/" &&
    expect macro_output "$out/macro_output.v" FAIL "A_BIST_DIN[14]: macro output, memory.A_DOUT[3]"

variant clock_gate "s/sg13g2_buf_1 data_buffer (.*)/sg13g2_slgcp_1 data_buffer (.GCLK(data_buffered), .CLK(clk), .GATE(lockup), .SCE(low))/" &&
    expect clock_gate "$out/clock_gate.v" FAIL "no known function, data_buffer.GCLK (sg13g2_slgcp_1)"

variant undriven "s/\.A_BIST_DIN({low, high,/.A_BIST_DIN({low, floating,/" &&
    expect undriven "$out/undriven.v" FAIL "A_BIST_DIN[14]: undriven net, floating"

variant several_drivers "/address_mux/a\\  sg13g2_buf_1 extra_driver (.X(address), .A(low));" &&
    expect several_drivers "$out/several_drivers.v" FAIL "A_ADDR[7]: net with several drivers, address"

variant tri_state "s/sg13g2_buf_1 data_buffer (.*)/sg13g2_ebufn_2 data_buffer (.Z(data_buffered), .A(lockup), .TE_B(low))/" &&
    expect tri_state "$out/tri_state.v" FAIL "tri-state output, data_buffer.Z (sg13g2_ebufn_2)"

variant unknown_literal "s/\.A_BIST_ADDR({[a-z, ]*})/.A_BIST_ADDR(8'hx0)/" &&
    expect unknown_literal "$out/unknown_literal.v" FAIL "A_BIST_ADDR[7]: unknown literal"

variant open_input "s/\.S(select)/.S()/" &&
    expect open_input "$out/open_input.v" FAIL "unconnected input, address_mux.S (sg13g2_mux2_1)"

variant unconnected "s/\.A_BIST_ADDR({[a-z, ]*})/.A_BIST_ADDR()/" &&
    expect unconnected "$out/unconnected.v" FAIL "A_BIST_ADDR[0]: unconnected macro pin"

variant pin_missing "/\.A_BIST_ADDR(/d" &&
    expect pin_missing "$out/pin_missing.v" FAIL "A_BIST_ADDR[7]: unconnected macro pin"

variant narrow "s/\.A_BIST_ADDR({low, /.A_BIST_ADDR({/" &&
    expect narrow "$out/narrow.v" FAIL "memory.A_BIST_ADDR takes 8 bits, connected to 7"

variant unknown_cell "s/sg13g2_dlygate4sd3_1 data_delay/sg13g2_delay_9 data_delay/" &&
    expect unknown_cell "$out/unknown_cell.v" FAIL "cell type sg13g2_delay_9 of data_delay not found"

variant unparsed "/assign data_alias/a\\  always @(posedge clk) data_alias <= data;" &&
    expect unparsed "$out/unparsed.v" FAIL "'always' not supported"

variant no_macro "/RM_IHPSG13_1P_256x16_c2_bm_bist/,/^  );/d" &&
    expect no_macro "$out/no_macro.v" FAIL "no instance of"

expect missing_file "$out/missing.v" FAIL "no file $out/missing.v"

# The layout reader keeps a literal as an undriven net.
layout literals && expect literals_layout "$out/literals.def" FAIL "undriven net"
layout reset_address && expect reset_address_layout "$out/reset_address.def" FAIL "register with reset, host_address_reg"

echo "memory-pins: $passed passed, $failed failed"
[ $failed -eq 0 ]
