# Kingbird-MQT

Kingbird-MQT is the two-channel modulation-quality trigger of a vector signal
analyzer's acquisition ASIC, in IHP SG13G2 at 125 MHz. Each channel recovers
symbol timing from complex baseband at two samples per symbol (cubic Farrow
interpolator, Gardner detector), equalizes it with a T/2-spaced complex LMS
equalizer, tracks the carrier, measures every symbol's error vector and
decision region, and records samples, symbols and measurements in its history
SRAMs. A shared trigger unit turns limit violations into 41-bit events for the
capture controller and logs them. Registers and memories are reached over
AHB-Lite, and memory BIST through an IEEE 1687 network. The block is one flat
level, `kingbird`, with 15 SRAM macros, so the flat timing script of a
hierarchy does not apply.

![Placed design, placement density](doc/images/placed.png)

*Placement density of the design at EQ_TAPS = 10 (commit b236edb, `scripts/layout_image.tcl`): history banks along the north
and south edges, tap stores and limit tables on the centre line, the event log
and the shared units at the east end.*

## Status

**Not signed off.** The full RTL at full size passes its testbench, the
mutant and coverage checks and the early sign-off. The design is placed on
the designed floorplan, its scan chains are stitched and its clock tree is
built and repaired in all three modes. Global routing still overflows
([congestion map](runs/5_1_congestion.png), runs/4_cts_first.rst), so there
is no routed layout, GDS or full sign-off yet, and the power, IR-drop and
clock-tree targets are not met or not measured. Open items stand in
[signoff/pending](signoff/pending). Each row names the commit of its figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 | testbench `+test=workload` (f91878b) |
| Trigger latency | at most 24 cycles | 21 (all runs) | testbench, every triggering run (f91878b) |
| Testbench | all runs pass | 12 of 12, from zero, all-ones and random starts | `tests/bench/run.sh`, `make bench` (f91878b) |
| Size | about 105,000 cells (bar 210,000) | 134,087 at EQ_TAPS = 10, 223,187 at 24 | synthesis at slow_1p08V_125C, runs/1_synth_size.rst (6ca20a0) |
| Setup at slow_1p08V_125C, 5% OCV, 240 ps | met at sign-off | placed +0.367 ns, ideal clocks (b236edb); after the tree func +0.180 ns, shift -0.818 ns, bist +0.141 ns, estimated wires (867e9d8) | `make place`, `make cts`, runs/ |
| Hold at slow and fast | met at sign-off | after the tree +0.269 ns slow, +0.100 ns fast in func; +0.100 ns fast in shift and bist (867e9d8) | `make cts` |
| Outline | 3:2, 62% at RTL freeze | 2,820 x 1,880 um, 59.0% placed | `scripts/check_floorplan.py` (b236edb) |
| Early sign-off (sdc, constrained, exceptions) | pass in every mode | SIGNOFF PARTIAL, all four checks pass | `make early` (b236edb) |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 85% (17 of 20) | `make mutants`, commit 057947f |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable branches excluded with reasons | `make coverage`, commit f91878b |
| Four-state after reset | no unknown control output | none on RTL, synthesized and clock-tree netlists | `make four-state`, commit d1f5cce |
| Scan shift | every chain shifts | 16 chains of 842 to 843 flops, 4 lockup latches, clean on the clock-tree netlist | `make scan-shift` (867e9d8) |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | slow corner, estimated wires: insertion 2.56 to 3.24 ns, skew 0.67 to 0.71 ns (over) | `make cts` (867e9d8), `make clock-tree-check` |
| Idle, partial-load power | at most 15%, 55% of full load | not measured: needs a routed layout | `make power-ratios` |
| Static IR drop at 1.25 x full load | at most 2% a rail | not measured: needs a routed layout | |
| MBIST on the final netlist | passes | RTL only: passes through each segment | testbench `+test=mbist` (f91878b) |

EQ_TAPS is 10, the value of its range nearest the planned size: each tap costs
about 2,900 cells a channel (the 16 x 18 multiplier alone is about 10,300 um2,
since the library has no full-adder cell), so even 10 taps leave the design
about 28% above the planned 105,000 cells. No function was cut.

## Use

The test command is

    make ci

which runs, and counts, the model and vector checks, the unit tests, the
sign-off of the sources (`signoff run signoff/kingbird.toml --only
lock,design,bench`, the mutants and coverage), the flow at full size through
the clock tree (as far as it goes, since global routing overflows), the early
sign-off on the placed DEF, the floorplan check, and the scan-shift and
four-state simulations. `.ci/run` installs what it needs and calls it. The
clock-tree and power-ratio scripts (`make clock-tree-check`, `make
power-ratios`) run outside CI: the first fails on the current tree and the
second needs a routed layout.

Other targets: `make cases` (vectors from the model), `make unit`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`, `make cts`, `make global-route`, `make project-checks`,
`make signoff` (the full sign-off).

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, OpenROAD, Verilator 5, Python 3 with NumPy and pytest, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, review record |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | bit-exact reference model, stimulus and vector generator |
| `tb/`, `tests/` | top-level testbench, vectors in `tests/cases/`, unit and project tests |
| `constraints/` | one SDC a mode: func, shift, bist |
| `floorplan/`, `flow/` | floorplan, power grid, scan swap and placement scripts |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records of the runs that decided something |
