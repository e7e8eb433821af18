# Kingbird-MQT

Kingbird-MQT is the two-channel modulation-quality trigger of a vector signal
analyzer's acquisition ASIC, in IHP SG13G2 at 125 MHz. Each channel recovers
symbol timing from complex baseband at two samples per symbol (cubic Farrow
interpolator, Gardner detector), equalizes it with a T/2-spaced complex LMS
equalizer, tracks the carrier, measures every symbol's error vector and
decision region, and records samples, symbols and measurements in its history
SRAMs. A shared trigger unit turns limit violations into 41-bit events for the
capture controller and logs them, and a channel in single acquisition raises
one event until the host rearms it. Registers and memories are reached over
AHB-Lite, and memory BIST through an IEEE 1687 network. The block is one flat
level, `kingbird`, with 15 SRAM macros, so the flat timing script of a
hierarchy does not apply.

![Placed and routed block](doc/images/block.png)

*The release 1.2 layout, 2,760 x 1,840 um (`make block-picture` on the
final DEF, SHA-256 1343882a...): history banks along the north (channel 1)
and south (channel 0) edges, tap stores and limit tables on the centre
line, the event log and the shared units at the east end, standard cells
coloured by unit (channel 1 lighter), the 68 spare cell groups in red, the
TopMetal1 supply spines at the six tap positions and the clock trunk from
the southwest corner to the centre.*

## Status

**Release 1.2 is commit 588a4c1.** A fresh clone of it, run as a new user
would (runs rel12 and rel12b, runs/10_release_1_2.rst, section 10.7), built
the release 1.2 layout from the sources, the same final DEF as the working
checkout's, and passed all nine project checks. `make signoff` there, with
HOME unset, passed 28 sign-off checks and failed lvs, which could not run:
the layout extractor crashed at its start with HOME unset. The sign-off
under the release bars again in that clone with an empty HOME folder (run
rel12b) gave SIGNOFF PASS with 29 checks passed (record 19 of 19, lvs among them) in 27.3 minutes. The commits after 588a4c1 change records, documents,
and the equivalence check's threads and budget (for CI).

Release 1.2 mends three faults of release 1.1 and one false record
(doc/design_review.rst, section 5, P-1 to P-4): the equalizer's first
update slot after adaptation was turned on while the channel was idle, a
kept slot that adaptation turned off left open (an assertion fired, and a
tap command after the end of a stream never started), SRAM writes that an
rst_n falling just before the write edge could redirect to another word,
and the reason for leaving hresetn's removal unchecked. The ID reads
0x4B42_0102. The RTL and testbench of release 1.0 stay as released (the
lock holds them); the changes of releases 1.1 and 1.2 stand as patches in
`eco/`, which make applies in order to a copy under `build/src`
(`flow/source.mk`), and `design.json` names that copy. The memory fix takes
the reset off 1,638 registers and adds 31, so release 1.2 is a new layout of
the patched sources with the flow of release 1.0 and one added placement
step, which puts tie cells in place of buffers on constant nets: the same
outline, pins, macro placement, power grid and spare groups, and new masks
throughout.
Level `kingbird` signs it off with the locked limits.

Release 1.1 (commit 33be841, run rel11) was a metal-only ECO of release
1.0, signed off as level `kingbird_eco1`. Its ECO stage (`flow/eco.mk`,
`flow/eco_source.mk`, `flow/7_*.tcl`, `scripts/splice_nets.py`,
`scripts/eco_scan_chains.py`, `scripts/eco_picture.py`), its configuration
`signoff/kingbird_eco1.toml` and `designs/kingbird_eco1.json` stay in the
tree as its record and run at commit 55abab2; make and CI no longer call
them. Release 1.0 is commit ed052bc (run rel1).

Run r12b (`signoff run signoff/kingbird.toml --record -j 8`) signed off the
release 1.2 layout in the working checkout, 29 checks passed, and wrote the
level's figures to runs/signoff.csv. The nine project checks pass on it,
and `make handoff` builds and reads back its views (runs/10_release_1_2.rst,
sections 10.5 and 10.6).

Open, and listed plainly:

- CI aims at 30 minutes and takes longer: run ci18 (clean clone of
  e4623b8) passed 33 of 33 steps in 48.3 minutes beside the clean-clone
  release run, and run ci17 (clean clone of 74d36ef), mostly alone, took
  35.9 minutes and failed one step, the equivalence proof, which then had 4
  threads and 600 s (runs/10_release_1_2.rst, section 10.7). Most of the
  time is the flow's patch stage over the rule checker's markers.
- The rtl check rests 2,095 of 14,073 registers' next states (products and
  sums of the loops) on 64 random runs of 20,000 cycles, which found no
  difference; the equivalence proof of the final netlist covers them.
- Four mutants survive the mutation check, each because no legal stimulus
  at the ports shows it from the check's zero and all-ones starts
  (runs/10_release_1_2.rst, section 10.2). The adaptation runs hit their
  failing windows at 3 of 21 offsets and at one of 10 phases, and the bench
  runs them at EQ_TAPS = 10 only.
- The testbench's sweeps of a rearm or a write of single across an event's
  cycles cover channel 0 only (runs/9_release_1_1.rst, section 9.4).
- Density is not checked, and the kit's extra DRC rules were not run on
  release 1.2 (release runs leave them out over 10,000 cells; they ran with
  no marker on release 1.1's GDS); the ir check is static.
- The insertion delay at the slow corner, 2.639 ns against 3.0, comes from
  this placement: the first release 1.2 layout reached 3.051 ns with the
  same tree settings (runs/10_release_1_2.rst, section 10.4).
- With HOME unset, sign-off's lvs does not run: its layout extractor
  crashed at start (run rel12). With HOME set to an empty folder it ran
  (run rel12b). CI, which runs with no HOME, does not run lvs.
- The design is about 28% above the planned 105,000 cells (below).

Every figure below names its run. "Release 1.2 layout" is the output of
`make final` with the flow of commit be14e25 on the synthesis of the
patched sources (final DEF SHA-256 1343882a...). The figures of releases
1.0 and 1.1 are in runs/8_closure.rst and runs/9_release_1_1.rst.

| Target | Specification | Release 1.2 |
|---|---|---|
| Throughput | at most 8.0 cycles a symbol | 8.000 (r12b) |
| Trigger latency | at most 24 cycles | 21 (r12b) |
| Testbench | all runs pass | 12 of 12 on RTL, synthesized and final netlists, adaptation and mutant runs chained in (r12b) |
| Size | about 105,000 cells (bar 210,000) | 133,967 synthesized, 148,862 placed (r12b) |
| Setup, 5% OCV, 240 ps | met in every mode and corner | worst +0.028 ns (func, bist slow); typ +2.991, fast +3.293; shift +7.782 (r12b) |
| Hold | met in every mode and corner | worst +0.075 ns (fast, every mode) (r12b) |
| Router violations | none | 0 (r12b) |
| Insertion delay, skew | at most 3.0 ns, 0.6 ns | slow 2.639 / 0.365, typ 1.682 / 0.225, fast 1.146 / 0.151 ns (`make clock-tree-check`) |
| Idle power | standard cells at most 15% of full load, no SRAM enabled | 8.1% (12.78 of 157.11 mW), 0 of 15 SRAMs (`make power-ratios`) |
| Partial-load power | standard cells at most 55% of full load | 41.8% (65.61 mW) |
| Static IR drop | at most 2% at 1.25 x full load; 1.6% at full load in sign-off | VDD 1.35%, VSS 1.50% (`make ir-drop`); full load 1.05%, 1.19% (r12b) |
| Outline | 2,760 x 1,840 um (locked goal) | 62.5% utilization |
| Scan | 16 chains within 5%, every flip-flop on one | 878 to 881 cells, 14,058 flip-flops and 4 lockup latches, shift clean (`make scan-shift`) |
| Memory writes at rst_n | address, data and port choice from registers without reset | 15 macros, 2,054 pins, 1,638 registers, 0 violations (`make memory-pins`) |
| MBIST, four-state | pass on the final netlist | pass |
| Equivalence of the final netlist | proved | proved (396 s) |
| RTL against the final netlist | every register paired | 11,978 of 14,073 proved, the rest on random runs, 0 differences (r12b) |
| Mutants | 85% of 30, 70% of 20 control | 90%, 95% (r12b) |
| Coverage | 90% of lines and branches | 100%, 100% (r12b) |
| DRC, LVS | no marker, no fault | 0 markers of 590 rules; no LVS fault (r12b) |
| Full sign-off | SIGNOFF PASS | SIGNOFF PASS under the release bars from a clean clone with an empty HOME folder, 29 checks passed, record 19 of 19 (rel12b); with HOME unset lvs did not run (rel12) |
| CI time | aims at 30 minutes | 48.3 min beside a second build, 33 of 33 steps (ci18); 35.9 min mostly alone with the proof failing on its old budget (ci17); missed |

EQ_TAPS is 10, the value of its range nearest the planned size: each tap costs
about 2,900 cells a channel (the 16 x 18 multiplier alone is about 10,300 um2,
since the library has no full-adder cell), so even 10 taps leave the design
about 28% above the planned 105,000 cells. No function was cut.

The project checks stand beside the sign-off command and do not replace any
of its checks: the clock-tree script measures insertion delay and skew over
every clk sink, SRAM clock pins included, at each corner and mode, since the
specification bounds both; the power-ratio script runs sign-off's power check
on the bench's full, idle and partial-load runs and forms both ratios on
standard-cell power (total less SRAM power); the static-drop script solves
both rails at 1.25 times the full-load power, where sign-off's ir check holds
the drop at full load to 1.6%; the memory pin check traces every SRAM
address, data and mask pin to its registers, since no simulation shows a
write that rst_n corrupts; the scan, MBIST and four-state benches simulate
the final netlist; and the equivalence check runs the team's equivalence
tool on the final netlist.

**RTL freeze** is declared at commit 2b12190, the last RTL change of release
1.0, whose RTL and testbench the lock now holds. The outline, 2,760 x 1,840
um (design specification, section 7.1), is a locked goal.

## Use

The test command is

    make ci

which runs two lanes side by side and counts their steps. The source lane
builds the patched copy, runs the model and vector checks, the unit tests
(on the patched copy), the tests of the SRAM merge into the GDS and of the
memory pin check, and the sign-off of the sources (`signoff run
signoff/kingbird.toml --only lock,design,bench`, the mutants and coverage)
on 4 cores. The flow lane runs the whole flow at full size to the final
layout and GDS (spare cells and the patch stage over the rule checker's
markers included), the floorplan check, the early sign-off on the placed
DEF beside the tree and routing stages, and side by side on the final
netlist the scan-shift, four-state, MBIST, equivalence, clock-tree and
memory pin checks. `.ci/run` installs what it needs and calls it.

`make signoff` is the whole sign-off: it builds the final layout and GDS
(from nothing in a clean checkout), runs `signoff run signoff/kingbird.toml
--release` (into build/signoff/release), then the floorplan, clock-tree,
power-ratio, static-drop, scan-shift, four-state, MBIST, equivalence and
memory pin checks, and fails if any fails. `make handoff` builds the
hand-off views into build/handoff and reads each back (doc/integration.rst,
section 11).

Other targets: `make source` (the patched copy), `make cases` (vectors from
the model), `make unit`, `make bench`, `make synth`, `make floorplan`,
`make spares`, `make place`, `make early`, `make check-floorplan`,
`make cts`, `make global-route`, `make route`, `make repair`, `make patch`,
`make final`, `make picture`, `make block-picture`, `make project-checks`,
`make memory-pins`, `make route-markers` (the nets under OpenROAD's
rule-check markers on the final DEF, for an engineering change).

The project needs the sign-off command `signoff` (its verdict SIGNOFF PASS is
the only sign-off), the IHP SG13G2 kit in `$PDK_ROOT`, the flow platform in
`$FLOW_HOME`, OpenROAD, Verilator 5, Python 3 with NumPy, pytest and the
klayout module, rsync, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst).

## Contents

| Folder | Holds |
|---|---|
| `doc/` | design specification (`plan.rst`), interface specification, integration notes, review record |
| `eco/` | the RTL and testbench changes of releases 1.1 and 1.2, as patches on the frozen sources |
| `designs/` | the design description of release 1.1's ECO level (runs at commit 55abab2) |
| `rtl/` | SystemVerilog RTL of release 1.0, one module a file |
| `model/` | bit-exact reference model, stimulus and vector generator |
| `tb/`, `tests/` | top-level testbench of release 1.0, vectors in `tests/cases/`, unit and project tests |
| `constraints/` | one SDC a mode: func, shift, bist |
| `floorplan/`, `flow/` | floorplan, power grid, spare cells, the patched copy, the layout stages from synthesis output to GDS, the hand-off views, and the ECO stages of release 1.1 (not run) |
| `scripts/` | project checks, pictures and hand-off read-backs |
| `tools/` | the tool layer: synthesis script, tool invocations, versions |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | run table and records of the runs that decided something |
