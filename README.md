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

![Routed layout](doc/images/routed.png)

*The routed layout at the fixed outline, 2,760 x 1,840 um (`make final` and
`make picture` at commit 91fdb44): history banks along the north and south
edges, tap stores and limit tables on the centre line, the event log and the
shared units at the east end, TopMetal1 spines at the six supply taps.*

## Status

**Signed off: SIGNOFF PASS** in run full9 (`signoff run
signoff/kingbird.toml -j 8 --record`), 29 checks passed and none failed or
open, on the final layout and its GDS; its record is
runs/7_second_layout.rst, section 7.10. The full-size design (EQ_TAPS = 10)
meets setup and hold in all three modes at every corner, the clock-tree,
electrical, power-ratio and static-drop targets, and the project checks on
its final netlist; the kit's DRC deck finds no marker and LVS no open, short
or port fault. The second layout (runs/7_second_layout.rst) fixed three
faults of the first: the power grid fed one rail in four from a single via
array, the scan stitching let a lockup latch load a synchronizer's first
stage, and the rule checker found 242 markers at the DEF's gcells. Its GDS
had a fourth: given the three SRAM files at once, the router's GDS writer
joined the inner cells that they share by name, so that each SRAM held the
shapes of all three (191.7 million shapes flat in the 512x32 memory against
2.6 million in its file). The SRAMs now go in one at a time from their own
files, and a script fails unless each equals its file (section 7.9); a whole
sign-off run then took 47 to 64 minutes instead of more than five hours.

Open, and listed plainly:

- The rtl check pairs no bit of an unpacked array (synthesis names it
  NAME[ELEMENT][BIT], the check's RTL reader a flat index). Those RTL
  registers are listed under `[[retimed]]` in signoff/kingbird.toml with
  that reason, and what they feed rests on the check's random runs, in
  which 1,578 of the registers that they feed (the equalizer outputs
  `eq_q` among them) never changed: the rtl check gives no evidence on
  them. The evidence there is
  the equivalence tool's proof of the final netlist against the RTL
  (`make equivalence`, in CI) and the gate-level bench runs.
- The kit's extra DRC rules are left out, as at a release of over 10,000
  cells, and density is not checked; the ir check is static.
- The design is about 27% above the planned 105,000 cells (below).

A clean checkout of commit b847dce, rebuilt by `.ci/run` (29 passed, 0
failed) and signed off in run full10, also gave SIGNOFF PASS, its record
check holding all 19 figures to runs/signoff.csv (section 7.11).

**RTL freeze** is declared at commit 2b12190, the last RTL change (test-mode
gates on the scan inputs and the retimed scan enable of the falling-edge
registers). From here an RTL change needs a reason from a report, a review or
a failing test. The outline recomputed from the routed cell area, 2,760 x
1,840 um (doc/plan.rst, section 7.1), is the die from commit dadb3b8.

Every figure below names the commit or run that made it. "Final layout" is
the output of `make final` at commit 91fdb44 (the flow of commit acc6f63);
its GDS is the one that `make final` writes from commit b27afc7 on, with the
same DEF, netlist and SPEF. Runs full8 and full9 ran on that GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 | testbench `+test=workload` (f91878b) |
| Trigger latency | at most 24 cycles | 21 (all runs) | testbench, every triggering run (f91878b) |
| Testbench | all runs pass | 12 of 12, from zero, all-ones and random starts | `make bench` (f91878b) |
| Size | about 105,000 cells (bar 210,000) | 133,844 synthesized at EQ_TAPS = 10; 149,150 cells routed (fill excluded) | synthesis (2b12190), final layout |
| Setup, 5% OCV, 240 ps | met in every mode and corner | worst +0.087 ns (func and bist, slow_1p08V_125C; typ +3.048, fast +3.334); shift +4.978 ns; TNS 0 in every mode and corner | sign-off `slack`, run full9 (60 of 60 items; same figures in full6) |
| Hold | met in every mode and corner | worst +0.058 ns (func and shift, fast_1p32V_m40C); bist +0.082 ns; +0.124 ns typ, +0.223 ns slow | sign-off `slack`, run full9 |
| Router violations | none | 0 by the router's check; 0 violations, shorts and opens in sign-off's routing check | `make final`, final layout; sign-off `routing`, run full9 |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns, every corner and mode | slow 2.882 / 0.476 ns (shift 0.516), typ 1.840 / 0.304 ns (shift 0.329), fast 1.260 / 0.213 ns (shift 0.229) | `make clock-tree-check`, final layout |
| Full-load power | about 136 mW planned | 159.48 mW (steady state of `+test=workload`) | `make power-ratios`, final layout |
| Idle power | at most 15% of full load, no SRAM enabled | 13.16 mW, 8.2% of full load; no SRAM enabled (0 of 15) | `make power-ratios`, final layout |
| Partial-load power | at most 55% of full load | 68.24 mW, 42.8% of full load | `make power-ratios`, final layout |
| Static IR drop | at most 2% a rail at 1.25 x full load; 1.6% at full load in sign-off | 1.25 x full load: VDD 16.2 mV (1.35%), VSS 18.8 mV (1.56%); full load: VDD 12.6 mV (1.05%), VSS 14.9 mV (1.24%) | `make ir-drop`, final layout; sign-off `ir`, run full9 |
| Outline | 3:2, 62% at RTL freeze | 2,760 x 1,840 um, 62.2% | `scripts/check_floorplan.py`, final layout |
| Scan | 16 chains within 5%, every flip-flop on one | 16 chains of 876 to 877 (14,023 flops, 6 lockup latches), all shift clean | `make scan-shift`, final layout |
| MBIST on the final netlist | passes through each segment | passes in all three segments | `make mbist-netlist`, final layout |
| Four-state after reset | no unknown control output | none on RTL, synthesized and final netlists | `make four-state`, final layout |
| Equivalence of the final netlist | proved | proved in functional mode on clk, hclk and tck | `make equivalence`, final layout |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 85% (17 of 20) | `make mutants` (057947f) |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable branches excluded with reasons | `make coverage` (f91878b) |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed (drc: 0 markers of 590 rules; lvs: 294,224 instances, 149,754 nets, 264 ports, no fault) | run full9 |

EQ_TAPS is 10, the value of its range nearest the planned size: each tap costs
about 2,900 cells a channel (the 16 x 18 multiplier alone is about 10,300 um2,
since the library has no full-adder cell), so even 10 taps leave the design
about 27% above the planned 105,000 cells. No function was cut.

The project checks stand beside the sign-off command and do not replace any
of its checks: the clock-tree script measures insertion delay and skew over
every clk sink, SRAM clock pins included, at each corner and mode, since the
specification bounds both; the power-ratio script runs sign-off's power check
on the bench's idle and partial-load runs; the static-drop script solves both
rails at 1.25 times the full-load power, where sign-off's ir check holds the
drop at full load to 1.6%; the scan, MBIST and four-state
benches simulate the final netlist; and the equivalence check runs the
team's equivalence tool on the final netlist in CI.

## Use

The test command is

    make ci

which runs, and counts, the model and vector checks, the unit tests, the
test of the SRAM merge into the GDS, the
sign-off of the sources (`signoff run signoff/kingbird.toml --only
lock,design,bench`, the mutants and coverage), the whole flow at full size
to the final layout and GDS (the patch stage over the rule checker's markers
included), the early sign-off on the placed DEF, the
floorplan check, and on the final netlist the scan-shift, four-state, MBIST,
equivalence and clock-tree checks. `.ci/run` installs what it needs and
calls it. The full sign-off (`make signoff`, 64 minutes in run full9 on
this machine), the power ratios (`make power-ratios`, three sign-off power runs)
and the static drop at 1.25 times full load (`make ir-drop`, after the power
ratios) run outside CI.

Other targets: `make cases` (vectors from the model), `make unit`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make repair`, `make patch`, `make final`, `make picture`, `make project-checks`,
`make signoff` (the full sign-off), `make route-markers` (the nets under
OpenROAD's rule-check markers on the final DEF, for an engineering change).

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, OpenROAD, Verilator 5, Python 3 with NumPy, pytest and the
klayout module, and the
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
| `floorplan/`, `flow/` | floorplan, power grid and the layout stages from synthesis output to GDS |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records of the runs that decided something |
