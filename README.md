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

*The routed layout of the first full pass (flow of commit fb0926e, `make
picture`): history banks along the north and south edges, tap stores and
limit tables on the centre line, the event log and the shared units at the
east end, TopMetal1 spines at the six supply taps.*

## Status

**Not signed off.** The first full pass has taken the full-size design
(EQ_TAPS = 10) from RTL to a routed GDS. It meets setup and hold in all
three modes at every corner, the clock-tree, power-ratio and electrical
targets, and 20 checks of the full sign-off passed on it in runs full3 and
pre_eco, power among them (runs/6_signoff_first.rst). Open: sign-off's routing check runs OpenROAD's
rule checker, which leaves 242 markers on 211 nets that the router's own
check does not report (same-net spacing at short off-track jogs, and four
slivers of patches); two attempts to clear them have not reached zero. DRC,
LVS, IR drop (and so the drop at 1.25 times full load) and the netlist
simulations of the full sign-off had not reported when the runs of this
record ended, so the design has no sign-off verdict. What is open stands in
[signoff/pending](signoff/pending).

**RTL freeze** is declared at commit 2b12190, the last RTL change (test-mode
gates on the scan inputs and the retimed scan enable of the falling-edge
registers). From here an RTL change needs a reason from a report, a review or
a failing test. The outline is recomputed from the routed cell area and fixed
at 2,760 x 1,840 um (doc/plan.rst, section 7.1); the layout of this pass
still has the first outline of 2,820 x 1,880 um.

Every figure below names the commit or run that made it. "Final layout" is
the output of `make final` with the flow of commit fb0926e.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 | testbench `+test=workload` (f91878b) |
| Trigger latency | at most 24 cycles | 21 (all runs) | testbench, every triggering run (f91878b) |
| Testbench | all runs pass | 12 of 12, from zero, all-ones and random starts | `make bench` (f91878b) |
| Size | about 105,000 cells (bar 210,000) | 133,844 synthesized at EQ_TAPS = 10; 148,792 cells routed (fill excluded) | synthesis (2b12190), final layout |
| Setup, 5% OCV, 240 ps | met in every mode and corner | worst +0.252 ns (func and bist, slow_1p08V_125C); shift +7.99 ns | sign-off `slack`, final layout |
| Hold | met in every mode and corner | worst +0.053 ns (shift, fast_1p32V_m40C); func +0.084 ns | sign-off `slack`, final layout |
| Router violations | none | 0 by the router's own check, antennas 0; OpenROAD's rule checker (sign-off's routing check) leaves 242 markers on 211 nets | `make final`; `make route-markers`, final layout |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns, every corner and mode | slow 2.845 / 0.359 ns, typ 1.824 / 0.243 ns, fast 1.249 / 0.187 ns, the same in all three modes | `make clock-tree-check`, final layout |
| Full-load power | about 136 mW planned | 156.9 mW (steady state of `+test=workload`) | `make power-ratios`, final layout |
| Idle power | at most 15% of full load, no SRAM enabled | 12.97 mW, 8.3% of full load; no SRAM enabled (0 of 15) | `make power-ratios`, final layout |
| Partial-load power | at most 55% of full load | 65.33 mW, 41.6% of full load | `make power-ratios`, final layout |
| Static IR drop | at most 2% a rail at 1.25 x full load (1.6% at full load) | not measured: the full sign-off had not reached its `ir` check | sign-off `ir`, final layout |
| Outline | 3:2, 62% at RTL freeze | 2,820 x 1,880 um at 58.5%; fixed at 2,760 x 1,840 um (61.9%) | `scripts/check_floorplan.py`, final layout |
| Scan | 16 chains within 5%, every flip-flop on one | 16 chains of 876 to 877 (14,022 flops, 4 lockup latches), all shift clean | `make scan-shift`, final layout |
| MBIST on the final netlist | passes through each segment | passes in all three segments | `make mbist-netlist`, final layout |
| Four-state after reset | no unknown control output | none on RTL, synthesized and final netlists | `make four-state`, final layout |
| Equivalence of the final netlist | proved | proved in functional mode on clk, hclk and tck | `make equivalence`, final layout |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 85% (17 of 20) | `make mutants` (057947f) |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable branches excluded with reasons | `make coverage` (f91878b) |
| Full sign-off | SIGNOFF PASS | no verdict yet: 20 checks passed, routing has markers (see above), drc, lvs, ir, gatesim and rtl not reported (runs/6_signoff_first.rst) | runs full3 and pre_eco, final layout |

EQ_TAPS is 10, the value of its range nearest the planned size: each tap costs
about 2,900 cells a channel (the 16 x 18 multiplier alone is about 10,300 um2,
since the library has no full-adder cell), so even 10 taps leave the design
about 27% above the planned 105,000 cells. No function was cut.

The project checks stand beside the sign-off command and do not replace any
of its checks: the clock-tree script measures insertion delay and skew over
every clk sink, SRAM clock pins included, at each corner and mode, since the
specification bounds both; the power-ratio script runs sign-off's power check
on the bench's idle and partial-load runs; the scan, MBIST and four-state
benches simulate the final netlist; and the equivalence check runs the
team's equivalence tool on the final netlist in CI.

## Use

The test command is

    make ci

which runs, and counts, the model and vector checks, the unit tests, the
sign-off of the sources (`signoff run signoff/kingbird.toml --only
lock,design,bench`, the mutants and coverage), the whole flow at full size
to the final layout and GDS, the early sign-off on the placed DEF, the
floorplan check, and on the final netlist the scan-shift, four-state, MBIST,
equivalence and clock-tree checks. `.ci/run` installs what it needs and
calls it. The full sign-off (`make signoff`, about two hours on this machine)
and the power ratios (`make power-ratios`, three sign-off power runs) run
outside CI.

Other targets: `make cases` (vectors from the model), `make unit`, `make bench`,
`make synth`, `make floorplan`, `make place`, `make early`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make repair`, `make final`, `make picture`, `make project-checks`,
`make signoff` (the full sign-off), `make route-markers` (the nets under
OpenROAD's rule-check markers on the final DEF, for an engineering change).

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
| `floorplan/`, `flow/` | floorplan, power grid and the layout stages from synthesis output to GDS |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and records of the runs that decided something |
