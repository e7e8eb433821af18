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
hierarchy does not apply. Release 1.1 adds single acquisition (a channel
raises one event until the host rearms it) as a metal-only change of
release 1.0 on its spare cells, signed off as its own level,
`kingbird_eco1`.

![Placed and routed block](doc/images/block.png)

*The closure layout, 2,760 x 1,840 um (`make block-picture` on the final
DEF of the flow of commit 7ccb2a2): history banks along the north
(channel 1) and south (channel 0) edges, tap stores and limit tables on the
centre line, the event log and the shared units at the east end, standard
cells coloured by unit (channel 1 lighter), the 68 spare cell groups in
red, the TopMetal1 supply spines at the six tap positions and the clock
trunk from the southwest corner to the centre.*

## Status

**Release 1.1 is commit 33be841.** A fresh clone of it, run as a new user
would (run rel11, runs/9_release_1_1.rst, section 9.7), rebuilt release
1.0's closure layout, applied the ECO and signed off both levels: `make
signoff` gave SIGNOFF PASS under the release bars for `kingbird` (29 checks
passed) and `kingbird_eco1` (30 passed, the frozen check among them) and
passed the eight project checks of each, in 2 hours 15 minutes. The
commits after it change records, documents, the tool list and a picture
script, not the design or its layouts.

Release 1.1 changes CONTROL[6] (single), STATUS[4] (fired) and the ID
revision (0x4B42_0101); with single at 0 a channel behaves as in release
1.0 (doc/interface.rst, section 3.4; doc/integration.rst, section 12). The
RTL and testbench of release 1.0 stay as released (the lock holds them):
the change stands as patches in `eco/`, which make applies to a copy, and
the ECO stage (`make eco`, doc/plan.rst, section 12) maps it by name onto 46
spare cells of the release 1.0 final database, routes its 107 nets on
Metal2 to Metal4 with every other net held, and splices them in. No cell is
added, removed, moved or resized, and the base layers, Via4, Metal5,
TopVia1 and TopMetal1 keep every shape; the masks of Metal1 to Metal4 and
Via1 to Via3 change. The review of the release 1.1 plan is closed
(doc/design_review.rst, section 4, E-1 to E-4).

The change region, its 107 nets by layer and the spares in use are drawn in
doc/images/eco1.png (`make eco-picture`).

Run eco1b (`signoff run signoff/kingbird_eco1.toml --record -j 8`, every
group but drc) signed off the ECO layout in the working checkout: 29 checks
passed, none failed, its 17 figures written to runs/signoff.csv; the kit's
DRC deck with its extra rules (862 rules, run eco1_drc, 66 minutes) found
no marker on the release 1.1 GDS. All eight project checks pass on the ECO
netlist, and `make handoff-eco1` builds and reads back the release 1.1
views (runs/9_release_1_1.rst).

**Release 1.0 is commit ed052bc** (run rel1, runs/8_closure.rst, section
8.7): `make signoff` from a clean clone gave SIGNOFF PASS under the release
bars and passed all eight project checks, and `make handoff` built and read
back every view. Level `kingbird` keeps its configuration and stays signed
off; its figures below are from run full11, which signed off the closure
layout, and rel1.

Open, and listed plainly:

- CI aims at 30 minutes and takes 38.9 (run ci16, 42 of 42 steps
  passed; runs/9_release_1_1.rst, section 9.6). Release 1.1 adds 4.5
  minutes to the flow lane (its ECO stage, checks and proof) and runs its
  source checks beside the flow; the rest is release 1.0's flow, 27 minutes
  of it in the patch stage, whose eight rounds that layout needs.
- The rtl check rests 2,085 of 44,377 compare points (products and sums of
  the loops) of release 1.1 on 64 random runs of 20,000 cycles, which found
  no difference (2,087 of 44,362 for release 1.0); the equivalence proof of
  each final netlist against its RTL covers them.
- The testbench's sweeps of a rearm or a write of single across an event's
  cycles cover channel 0 only, and of the three deliberate faults used to
  test them, the one in which the history event beats a rearm is caught at
  a single sweep point (runs/9_release_1_1.rst, section 9.4).
- Density is not checked, and the kit's extra DRC rules ran on release 1.1
  alone (release runs leave them out over 10,000 cells); the ir check is
  static.
- The design is about 27% above the planned 105,000 cells (below).

Every figure below names its run. "Closure layout" is release 1.0's, the
output of `make final` with the flow of commit 7ccb2a2 on the synthesis of
commit ee38306 (final DEF SHA-256 81cb2d1a...); "ECO layout" is release
1.1's, `make eco` on it at commit 58d75c6 (final DEF SHA-256 7a434912...).

| Target | Specification | Release 1.0 | Release 1.1 |
|---|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 (full11) | 8.000 (eco1b) |
| Trigger latency | at most 24 cycles | 21 (full11) | 21 (eco1b) |
| Testbench | all runs pass | 12 of 12 on RTL, synthesized and final netlists (full11) | 12 of 12, single acquisition runs in `tck_stopped` (`+then=single`), on RTL, synthesized and final netlists (eco1b) |
| Size | about 105,000 cells (bar 210,000) | 133,875 synthesized, 150,172 placed (full11) | 133,876 synthesized; the same 150,172 placed cells, 46 spares in use (eco1b) |
| Setup, 5% OCV, 240 ps | met in every mode and corner | worst +0.019 ns (func, bist slow); typ +3.014, fast +3.580; shift +9.322 (full11) | worst +0.019 ns (func, bist slow); typ +3.014, fast +3.580; shift +9.321 (eco1b) |
| Hold | met in every mode and corner | worst +0.073 ns (func, shift fast); bist +0.078 (full11) | worst +0.073 ns (func, shift fast); bist +0.078 (eco1b) |
| Metal-only change | no cell added, removed, resized or moved; base layers and grid layers unchanged | | 0, 0, 0, 0; base layers, Via4, Metal5, TopVia1, TopMetal1 unchanged; 107 nets rerouted as derived (frozen, eco1b, eco1_frozen2) |
| Router violations | none | 0 (full11) | 0 (eco1b) |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | slow 2.880 / 0.386, typ 1.859 / 0.258, fast 1.272 / 0.181 ns | the same, over 13,734 sinks (`make clock-tree-check-eco1`) |
| Idle power | standard cells at most 15% of full load, no SRAM enabled | 8.2% (13.12 of 159.09 mW), 0 of 15 SRAMs | 8.3% (13.15 of 159.13 mW), 0 of 15 SRAMs (`make power-ratios-eco1`) |
| Partial-load power | standard cells at most 55% of full load | 41.0% (65.27 mW) | 41.0% (65.31 mW) |
| Static IR drop | at most 2% at 1.25 x full load; 1.6% at full load in sign-off | VDD 1.66%, VSS 1.52%; full load 1.29%, 1.21% | VDD 1.66%, VSS 1.52% (`make ir-drop-eco1`); full load 1.29%, 1.21% (eco1b) |
| Outline | 2,760 x 1,840 um (locked goal) | 63.0% utilization | the same |
| Scan | 16 chains within 5%, every flip-flop on one | 876 to 877 (14,022 flops) | 876 to 879 (14,027 flops, 5 spares in use), shift clean (`make scan-shift-eco1`) |
| MBIST, four-state | pass on the final netlist | pass | pass |
| Equivalence of the final netlist | proved | proved (82 s) | proved against the patched RTL (212 s, 8 threads) |
| RTL against the final netlist | every register paired | 11,950 of 14,037 proved, the rest on random runs (full11) | 11,957 of 14,042 proved, the rest on random runs, 0 differences (eco1b) |
| Mutants | 85% of 30, 70% of 20 control | 86.7%, 85% (full11) | 86.7%, 85% (eco1b) |
| Coverage | 90% of lines and branches | 100%, 100% (full11) | 100%, 100% (eco1b) |
| DRC, LVS | no marker, no fault | 0 markers of 590 rules; no LVS fault (full11) | 0 markers of 862 rules with the extra ones (eco1_drc); no LVS fault (eco1b) |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars from a clean clone (rel1) | SIGNOFF PASS under the release bars at both levels from a clean clone, 30 checks passed at this level (rel11) |
| CI time | aims at 30 minutes | 31.4 min (ci15) | 38.9 min for both levels, 42 of 42 steps passed (ci16); missed by 8.9 min |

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

**RTL freeze** is declared at commit 2b12190, the last RTL change of release
1.0, whose RTL and testbench the lock now holds. The outline, 2,760 x 1,840
um (design specification, section 7.1), is a locked goal of both levels.

## Use

The test command is

    make ci

which runs two lanes side by side and counts their steps. The source lane
runs the model and vector checks, the unit tests, the test of the SRAM merge
into the GDS and the sign-off of the sources (`signoff run
signoff/kingbird.toml --only lock,design,bench`, the mutants and coverage)
on 4 cores, then the same for release 1.1 on its patched copy (its
synthesis, bench, mutants and coverage). The flow lane runs the whole flow
at full size to the final layout and GDS (spare cells and the patch stage
over the rule checker's markers included), the floorplan check, the early
sign-off on the placed DEF beside the tree and routing stages, and side by
side on the final netlist the scan-shift, four-state, MBIST, equivalence and
clock-tree checks; then the ECO stage of release 1.1 on that layout, its
early sign-off and the same checks of the ECO netlist against the patched
design. `.ci/run` installs what it needs and calls it.

`make signoff` is the whole sign-off of both levels: it builds release
1.0's final layout and GDS (from nothing in a clean checkout), synthesizes
the patched copy and applies the ECO, runs `signoff run ... --release` on
`signoff/kingbird.toml` and `signoff/kingbird_eco1.toml` (into
build/signoff/release and build/signoff/release_eco1), then the floorplan,
clock-tree, power-ratio, static-drop, scan-shift, four-state, MBIST and
equivalence checks of each level, and fails if any fails. `make handoff`
and `make handoff-eco1` build the hand-off views of each level into
build/handoff and build/handoff_eco1 and read each back
(doc/integration.rst, sections 11 and 12).

Other targets: `make cases` (vectors from the model), `make unit`, `make bench`,
`make synth`, `make floorplan`, `make spares`, `make place`, `make early`,
`make check-floorplan`, `make cts`, `make global-route`, `make route`,
`make repair`, `make patch`, `make final`, `make picture`,
`make block-picture`, `make project-checks`, `make route-markers` (the nets
under OpenROAD's rule-check markers on the final DEF, for an engineering
change); for release 1.1 `make eco-source`, `make eco-synth`, `make eco`,
`make bench-eco1`, `make early-eco1`, `make project-checks-eco1` and each
check with the suffix `-eco1`.

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, OpenROAD, Verilator 5, Python 3 with NumPy, pytest and the
klayout module, and the synthesis, layout, simulation and equivalence tools
named in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review record |
| `eco/` | release 1.1's RTL and testbench changes, as patches on the frozen sources |
| `designs/` | the design description of release 1.1's patched copy |
| `rtl/` | SystemVerilog RTL, one module a file |
| `model/` | bit-exact reference model, stimulus and vector generator |
| `tb/`, `tests/` | top-level testbench, vectors in `tests/cases/`, unit and project tests |
| `constraints/` | one SDC a mode: func, shift, bist |
| `floorplan/`, `flow/` | floorplan, power grid, spare cells, the layout stages from synthesis output to GDS, the ECO stages of release 1.1, and the hand-off views |
| `scripts/` | project checks, pictures and hand-off read-backs |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | run table and records of the runs that decided something |
