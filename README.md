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

![Placed and routed block](doc/images/block.png)

*The closure layout, 2,760 x 1,840 um (`make block-picture` on the final
DEF of the flow of commit 7ccb2a2): history banks along the north
(channel 1) and south (channel 0) edges, tap stores and limit tables on the
centre line, the event log and the shared units at the east end, standard
cells coloured by unit (channel 1 lighter), the 68 spare cell groups in
red, the TopMetal1 supply spines at the six tap positions and the clock
trunk from the southwest corner to the centre.*

## Status

**Release 1.0 is commit ed052bc.** A fresh clone of it, run as a new user
would (run rel1, runs/8_closure.rst, section 8.7), rebuilt the closure
layout and signed it off: `make signoff` gave SIGNOFF PASS under the release
bars (29 checks passed, the record check holding 19 of 19 figures) and
passed all eight project checks, in 81 minutes, and `make handoff` built and
read back every hand-off view in 3 minutes. The commits after it change run
records, documents, the arrangement of CI and the thread counts of the patch
stage's rule checks and of the clock-tree check, not the design or its
layout: CI runs ci14 and ci15 on them rebuilt the same final DEF.

Run full11 (`signoff run signoff/kingbird.toml --record -j 8`) signed off
the closure layout in the working checkout first: SIGNOFF PASS, 29 checks
passed and none failed or open, its 17 figures written to
runs/signoff.csv (runs/8_closure.rst, section 8.4). The full-size design
(EQ_TAPS = 10) meets setup and hold in all three modes at every corner, the
clock-tree, electrical, power-ratio and static-drop targets, and the project
checks on its final netlist; the kit's DRC deck finds no marker and LVS no
open, short or port fault. `make handoff` builds the GDS, abstract LEF,
Liberty at three corners, final and power-aware netlists, SPEF at three
extraction corners and one SDC a mode, and reads each back
(doc/integration.rst, the notes for the chip team).

Closed in this release, from the review of the first full pass
(doc/design_review.rst, section 3): the rtl check now pairs every register
of the unpacked arrays, since synthesis names their bits as the check reads
the RTL, and no register is listed as moved (F-1); both power ratios are
formed on standard-cell power (F-2); `make signoff` rebuilds the level,
signs off under the release bars and runs every project check (F-3); the
picture above shows macros, units, spares, spines and clock trunk (F-4); CI
runs the source checks beside the flow (F-5). The locked limits now hold the
outline as a goal and the supply taps, and 1,496 spare cells in 68 groups
stand ready for a metal-only change (design specification, section 7.4).

Open, and listed plainly:

- CI aims at 30 minutes and takes 31.4 minutes (run ci15, runs/8_closure.rst,
  section 8.8), after three changes that took it from 57 minutes: the
  source checks beside the flow, the patch stage's rule checks on all 15
  threads, and the checks on the final netlist side by side. The time left
  is the flow lane's, 25 minutes of it in the patch stage, whose eight
  rounds this layout needs (seven markers outlast them).
- The rtl check rests 2,087 of 44,362 compare points (products and sums of
  the loops) on 64 random runs of 20,000 cycles, which found no difference;
  the equivalence proof of the final netlist against the RTL covers them.
- The kit's extra DRC rules are left out, as at a release of over 10,000
  cells, and density is not checked; the ir check is static.
- The design is about 27% above the planned 105,000 cells (below).

Every figure below names its run. "Closure layout" is the output of
`make final` with the flow of commit 7ccb2a2 on the synthesis of commit
ee38306 (final DEF SHA-256 81cb2d1a...), recorded in runs/8_closure.rst;
run full11 signed it off, and run rel1 rebuilt and signed off the same
layout from a clean clone.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 | testbench `+test=workload`, run full11 |
| Trigger latency | at most 24 cycles | 21 (all runs) | testbench, every triggering run, run full11 |
| Testbench | all runs pass | 12 of 12 on RTL; synthesized and final netlists from three random starts and all ones | sign-off `bench`, `gatesim`, run full11 |
| Size | about 105,000 cells (bar 210,000) | 133,875 synthesized at EQ_TAPS = 10; 150,172 cells placed, 1,496 of them spares (fill excluded) | run full11; `scripts/check_floorplan.py`, closure layout |
| Setup, 5% OCV, 240 ps | met in every mode and corner | worst +0.019 ns (func and bist, slow_1p08V_125C); typ +3.014, fast +3.580; shift +9.322 (slow); TNS 0 | sign-off `slack`, run full11 (60 of 60 items) |
| Hold | met in every mode and corner | worst +0.073 ns (func and shift, fast_1p32V_m40C); bist +0.078; typ +0.128, slow +0.218 | sign-off `slack`, run full11 |
| Router violations | none | 0 by the router's check; 0 violations, shorts and opens in sign-off's routing check | `make final`; sign-off `routing`, run full11 |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns, every corner and mode | slow 2.880 / 0.386 ns, typ 1.859 / 0.258 ns, fast 1.272 / 0.181 ns (same in shift and bist) | `make clock-tree-check`, closure layout |
| Idle power | standard cells at most 15% of full load, no SRAM enabled | standard cells 13.12 mW, 8.2% of the full load's 159.09 mW (13.12 mW in all, 159.66 mW in all at full load); no SRAM enabled (0 of 15) | `make power-ratios`, closure layout |
| Partial-load power | standard cells at most 55% of full load | standard cells 65.27 mW, 41.0% of full load (65.54 mW in all) | `make power-ratios`, closure layout |
| Static IR drop | at most 2% a rail at 1.25 x full load; 1.6% at full load in sign-off | 1.25 x full load: VDD 19.9 mV (1.66%), VSS 18.3 mV (1.52%); full load: VDD 15.5 mV (1.29%), VSS 14.5 mV (1.21%) | `make ir-drop`, closure layout; sign-off `ir`, run full11 |
| Outline | 3:2, 62% at RTL freeze (locked goal 5,078,400 um2) | 2,760 x 1,840 um, 63.0% with the spare cells | sign-off `goals`, run full11; `scripts/check_floorplan.py` |
| Spare cells | about 1% of the cells, off the scan chains | 1,496 in 68 groups (1.0% of the placed cells), 136 spare flip-flops, none on a chain | `make spares`, `make scan-shift`, closure layout |
| Scan | 16 chains within 5%, every flip-flop on one | 16 chains of 876 to 877 (14,022 flops, 6 lockup latches), all shift clean | `make scan-shift`, closure layout |
| MBIST on the final netlist | passes through each segment | passes in all three segments | `make mbist-netlist`, closure layout |
| Four-state after reset | no unknown control output | none on RTL, synthesized and final netlists | `make four-state`, closure layout |
| Equivalence of the final netlist | proved | proved in functional mode on clk, hclk and tck (82 s) | `make equivalence`, closure layout |
| RTL against the final netlist | every register paired | 11,950 of 14,037 registers proved, the rest over 64 random runs with no difference; no register listed as moved | sign-off `rtl`, run full11 |
| Mutants | 85% of 30, 70% of 20 control | 86.7% (26 of 30) and 85% (17 of 20) | sign-off `mutants`, run full11 |
| Coverage | 90% of lines and branches | 100% and 100%, seven unreachable branches excluded with reasons | sign-off `coverage`, run full11 |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars from a clean clone, 29 checks passed (drc: 0 markers of 590 rules; lvs: 290,997 instances, 150,767 nets, 264 ports, no fault); the same 29 in full11 | runs full11, rel1 |
| CI time | aims at 30 minutes | 31.4 min, 30 of 30 steps passed (patch stage 25 min); missed by 82 s (49.2 min in ci13, 33.7 in ci14) | `.ci/run` on a clean clone of b02dde9, run ci15 |

EQ_TAPS is 10, the value of its range nearest the planned size: each tap costs
about 2,900 cells a channel (the 16 x 18 multiplier alone is about 10,300 um2,
since the library has no full-adder cell), so even 10 taps leave the design
about 27% above the planned 105,000 cells. No function was cut.

The project checks stand beside the sign-off command and do not replace any
of its checks: the clock-tree script measures insertion delay and skew over
every clk sink, SRAM clock pins included, at each corner and mode, since the
specification bounds both; the power-ratio script runs sign-off's power check
on the bench's full, idle and partial-load runs and forms both ratios on
standard-cell power (total less SRAM power); the static-drop script solves
both rails at 1.25 times the full-load power, where sign-off's ir check holds
the drop at full load to 1.6%; the scan, MBIST and four-state benches
simulate the final netlist; and the equivalence check runs the team's
equivalence tool on the final netlist.

**RTL freeze** is declared at commit 2b12190, the last RTL change. From here
an RTL change needs a reason from a report, a review or a failing test. The
outline recomputed from the routed cell area, 2,760 x 1,840 um (design
specification, section 7.1), is a locked goal of the sign-off.

## Use

The test command is

    make ci

which runs two lanes side by side and counts their steps. The source lane
runs the model and vector checks, the unit tests, the test of the SRAM merge
into the GDS and the sign-off of the sources (`signoff run
signoff/kingbird.toml --only lock,design,bench`, the mutants and coverage)
on 4 cores. The flow lane runs the whole flow at full size to the final
layout and GDS (spare cells and the patch stage over the rule checker's
markers included), the floorplan check, the early sign-off on the placed DEF
beside the tree and routing stages, and side by side on the final netlist
the scan-shift, four-state, MBIST, equivalence and clock-tree checks. `.ci/run` installs what it needs and calls it.

`make signoff` is the whole sign-off: it builds the final layout and GDS
(from nothing in a clean checkout), runs `signoff run signoff/kingbird.toml
--release` into build/signoff/release, then the floorplan, clock-tree,
power-ratio, static-drop, scan-shift, four-state, MBIST and equivalence
checks, and fails if any fails. `make handoff` builds the hand-off views of
the final layout into build/handoff and reads each back (doc/integration.rst,
section 11).

Other targets: `make cases` (vectors from the model), `make unit`, `make bench`,
`make synth`, `make floorplan`, `make spares`, `make place`, `make early`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make repair`, `make patch`, `make final`, `make picture`,
`make block-picture`, `make project-checks`, `make route-markers` (the nets
under OpenROAD's rule-check markers on the final DEF, for an engineering
change).

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, OpenROAD, Verilator 5, Python 3 with NumPy, pytest and the
klayout module, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review record |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | bit-exact reference model, stimulus and vector generator |
| `tb/`, `tests/` | top-level testbench, vectors in `tests/cases/`, unit and project tests |
| `constraints/` | one SDC a mode: func, shift, bist |
| `floorplan/`, `flow/` | floorplan, power grid, spare cells, the layout stages from synthesis output to GDS, and the hand-off views |
| `scripts/` | project checks, pictures and hand-off read-backs |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records of the runs that decided something |
