.. ============================================================================
.. 8_closure.rst
.. Closure layout with spare cells, and its sign-off
.. ============================================================================

===============================================
8. Closure layout: spare cells and array names
===============================================

The closure layout is ``make final`` with the flow of commit 7ccb2a2 on the
synthesis of commit ee38306, at the RTL of the freeze (2b12190) and the
outline of 2,760 x 1,840 um. It differs from the second layout in two ways.
Synthesis names each bit of an unpacked array by its place in the whole
array, and a stage after the floorplan places 68 groups of spare cells.
Figures without a run named below are those of this layout, whose final DEF
has the SHA-256 81cb2d1a12bedc35...

8.1 Register names of unpacked arrays
=====================================

In run full8 the sign-off rtl check paired none of the bits of unpacked
arrays. Synthesis named them by element and bit::

    u_ch0.u_timing.history[0][0][0]        (netlist)
    u_ch0.u_timing.history[95]             (the check's reading of the RTL)

The check reads an array ``logic signed [15:0] history [2][3]`` as one
vector of 96 bits with element [0][0] in the top 16, so history[0][0][0] is
bit 80. A small module with arrays of ascending and descending ranges, read
both ways, gave the same order in synthesis's whole-array naming (``-arrays
registers``) as in the check's reading, bit for bit. Commit ee38306 reads
the RTL that way. Of the 14,023 registers of the new netlist, 6 have no name
of the check's reading of the RTL (``filter_step``, ``overrun_pipe`` and
``read_valid`` of each equalizer, which that reading optimizes away), against
4,612 before. The netlist has the same registers and 133,875 cells
(133,829 before).

The equivalence proof of ``make equivalence`` then ran out of time with no
answer: its reference still named the bits by element, and 1,960 registers
had no partner::

    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ...
    diagnosis: 1960 registers have no partner

Commit dac119d writes the reference with the same names, and the proof
passes in 82 s.

8.2 Spare cells
===============

Stage ``flow/2_1_spares.tcl`` (commit 7ccb2a2) places 68 groups of 22 cells
on a lattice of 222 um pitch, as the design specification derives in section
7.4. It printed::

    spares: 133875 cells, 3006800 um2 free, 61 groups of 22 cells planned, pitch 222.0 um
    spares: 68 groups, 1496 cells (1.12% of 133875): 27 in channel 0, 27 in channel 1, 14 shared

The placer's tie repair left the spares' tie cells as they were (it keeps
ties with loads under dont-touch), and every stage kept all 1,496 cells. The
stitch left the 136 spare flip-flops off the chains::

    scan stitch: 14022 flip-flops in 16 chains, 6 lockup latches
    scan chains: 14159 scan flip-flops in the netlist, 136 of them spares, 0 others on no chain

The early sign-off on the placed DEF (``--early``, run early_s6) passed lock,
constrained, exceptions and sdc with 143,210 timed endpoints, as before:
the spare flip-flops, clocked by a tie cell, add no endpoint. The structure
check asked for no entry for them.

8.3 Layout
==========

The flow ran in 38 minutes from synthesis to the merged GDS. The table below
compares the flow's own timing of the closure layout with the second layout.

=====================================  ===============  ===============
Figure                                 second layout    closure layout
=====================================  ===============  ===============
placed setup WNS, slow                 +0.367 ns        +0.301 ns
global route setup WNS (estimate)      -0.097 ns        -2.324 ns
final setup WNS, slow (flow)           +0.302 ns        +0.219 ns
final hold WNS, fast (flow)            +0.076 ns        +0.086 ns
standard cells, fill excluded          149,150          150,172
cell area                              2,240,474 um2    2,267,082 um2
utilization (plan's definition)        62.2%            63.0%
router violations                      0                0
markers left by the patch stage        1                7
=====================================  ===============  ===============

The global route's estimate of -2.3 ns is the estimate's usual excess on the
equalizer's product paths; repair on the routed layout met it, as the table
shows. The seven markers left after the patch stage's eight rounds are
same-net spacing markers of OpenROAD's rule checker at its finer gcell
grids; sign-off's routing check found no violation (section 8.4).

8.4 Run full11
==============

Run full11 (``signoff run signoff/kingbird.toml --record -j 8 --out
build/signoff/full11``, commit dac119d with the ``[[retimed]]`` entry
removed) took 34 minutes. A release run can't record, so it ran without
``--release``. It printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        17 of 17 items passed, 17 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         7 of 7 items passed, 139 s
    PASS  antenna      1 of 1 items passed, 144 s
    PASS  coverage     10 of 10 items passed, 183 s
    PASS  crossings    14 of 14 items passed, 323 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  parasitics   3 of 3 items passed, 568 s
    PASS  electrical   28 of 28 items passed, 570 s
    PASS  corners      15 of 15 items passed, 575 s
    PASS  slack        60 of 60 items passed, 576 s
    PASS  sdc          31 of 31 items passed, 985 s
    PASS  power        5 of 5 items passed, 1278 s
    PASS  lvs          12 of 12 items passed, 1357 s
    PASS  ir           2 of 2 items passed, 1809 s
    PASS  drc          3 of 3 items passed, 1861 s
    PASS  mutants      2 of 2 items passed, 1974 s
    PASS  rtl          7 of 7 items passed, 2005 s
            note: not a full proof: 2087 of 44362 compare points rest on 20000 random cycles
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kingbird: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The rtl check now pairs every register of the arrays. With no
``[[retimed]]`` entry it proved 11,950 of 14,037 registers' next states, all
77 outputs, every clock, reset and macro input, and found no difference in
64 random runs of 20,000 cycles. The 2,087 points on random cycles are
products and sums that the proof does not settle (``detector_i_by_q`` of the
carrier loops and the like). In run full9 the check left 1,578 registers
without evidence, the equalizer outputs among them. The goals check holds
the locked die area (5,078,400 um2) and the taps come from the locked
limits.

Slack by mode and corner, in ns (setup and hold over all register paths,
TNS 0 everywhere):

=====  ================  =========  ========
Mode   Corner            Setup      Hold
=====  ================  =========  ========
func   slow_1p08V_125C   +0.019     +0.218
func   typ_1p20V_25C     +3.014     +0.128
func   fast_1p32V_m40C   +3.580     +0.073
shift  slow_1p08V_125C   +9.322     +0.218
shift  typ_1p20V_25C     +13.655    +0.128
shift  fast_1p32V_m40C   +16.022    +0.073
bist   slow_1p08V_125C   +0.019     +0.218
bist   typ_1p20V_25C     +3.014     +0.128
bist   fast_1p32V_m40C   +3.580     +0.078
=====  ================  =========  ========

The worst setup path runs from ``g_tap[2].product_low[22]`` to
``tap_q[174]`` of channel 1's equalizer. Other figures of the run: drc 0
markers of 590 rules (extra rules off, density not checked); lvs 0 opens,
shorts and port faults over 290,997 instances, 150,767 nets and 264 ports;
routing 0 violations, shorts and opens over 149,677 signal nets; static drop
at full load VDD 1.292% (15.5 mV), VSS 1.207% (14.5 mV), limit 1.6%; power
159.66 mW, of which 0.57 mW in the SRAMs.

8.5 Project checks
==================

The project checks ran on the closure layout beside and after run full11.
``make clock-tree-check`` printed, for the functional mode (shift and bist
gave the same insertion and skew, over 14,059 and 13,729 sinks)::

    clock tree: func  slow  13729 sinks  30 SRAM pins  insertion  2.880 ns  min  2.494 ns  skew  0.386 ns  pass
    clock tree: func  typ   13729 sinks  30 SRAM pins  insertion  1.859 ns  min  1.601 ns  skew  0.258 ns  pass
    clock tree: func  fast  13729 sinks  30 SRAM pins  insertion  1.272 ns  min  1.091 ns  skew  0.181 ns  pass

``make power-ratios`` now forms both ratios on standard-cell power, the
power check's total less its macro power (design specification, section
9.2)::

    run      workload        power mW  macro mW  cells mW  of full  limit  power check
    full     test=workload    159.659     0.569   159.090   100.0%         pass
    idle     test=idle         13.118     0.002    13.116     8.2%    15%  pass
    partial  test=partial      65.544     0.274    65.270    41.0%    55%  pass
    idle SRAMs enabled: 0 of 15 (limit 0)
    power ratios: pass

On the runs of the second layout the new definition gave 8.3% and 42.8%,
against 8.25% and 42.79% on total power: the SRAMs draw only 0.57 mW of the
full load. The script fails on a damaged copy of those runs: with one
SRAM's internal power in the idle table raised to 0.35 mW it printed
``power ratios: FAIL, 1 SRAMs enabled in idle``; with the idle total raised
to 30 mW, ``power ratios: FAIL, idle standard-cell power 18.9% of full load
(limit 15%)``; with one SRAM's row removed, ``... lists 14 SRAMs, not the
design's 15``.

``make ir-drop`` (six taps a rail, 1.25 times the full-load table)::

    ir drop: load 199.57 mW (1.25 x 159.66 mW in the table), 0 instances without a figure
    ir drop: VDD worst 19.9 mV, 1.66% of 1.20 V at 1.25 x full load (limit 2.0%), pass
    ir drop: VSS worst 18.3 mV, 1.52% of 1.20 V at 1.25 x full load (limit 2.0%), pass

The VDD figure rose from 1.35% on the second layout, with its worst point on
a filler cell beside a leaf clock buffer of channel 0's equalizer at the
centre line. The sign-off ir check at full load gave 1.29% there.

Simulation and proof on the final netlist::

    SCAN SHIFT PASS: 16 chains, 1770 cycles
    four-state final: PASS; 15 reads, 288 trigger cycles, 0 unknown outputs
    mbist netlist final: PASS; 573392 ns simulated, 8 s simulation and 24 s in all
    equivalence: PASS build/kingbird/final.def equals the RTL (82 s)

The 16 chains hold 876 or 877 flip-flops (14,022 in all) with six lockup
latches, as before.

8.6 Hand-off views
==================

``make handoff`` on the closure layout (commit ed052bc) built the views in
3 minutes and printed::

    handoff gds: build/handoff/kingbird.gds.part, 12 tap labels named by rail
    layout check: PASS, outline 2760 x 1840 um, 254 LEF pins and 264 GDS pins as the DEF's, 39 netlist ports, layers Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2 unused
    liberty check: kingbird_slow_1p08V_125C.lib with kingbird_rcmax.spef, 409 checks agree, largest gap 3.4 ps
    liberty check: kingbird_typ_1p20V_25C.lib with kingbird_rcnom.spef, 409 checks agree, largest gap 2.1 ps
    liberty check: kingbird_fast_1p32V_m40C.lib with kingbird_rcmin.spef, 409 checks agree, largest gap 1.4 ps
    sdc check: kingbird_shift.sdc reads clean, 15 port delays, 7 exceptions with reasons, no unconstrained endpoint, ...
    sdc check: PASS, 3 modes

Three faults were found on the way. A first build on this layout reused the
rails DEF of the second layout from an earlier hand-off folder, because the
stamp of the final layout was touched only when a final file was newer than
it, and 273 of 409 port checks disagreed at slow (up to 156 ps, scaling with
the corner). The stamp now records each final file's path, size and time,
and the timing sessions stop when the SPEF leaves a loaded driver
unannotated. The committed shift constraints left the D pin of the AHB
side's clk reset synchronizer unconstrained in OpenSTA, fed only by rst_n
with no clocked input delay. In shift, rst_n now has a clocked input delay
of 0, which the rst_n bound still overrides (``constraints/shift.sdc``,
commit ceb3d97), and sign-off's sdc, constrained and exceptions checks still
pass. The GDS labelled its supply
taps with the terminals' names (VDD_north_0 and so on), while the LEF and
the power-aware netlist name them VDD and VSS; the hand-off GDS names them
by rail.

Each read-back was seen to fail on a damaged view: a LEF pin moved by 2 um
(``LEF pin ch0_in_i[0] lacks Metal3 ...``), a GDS tap label given back its
terminal name (``GDS has no TopMetal1 label VDD inside (425.0, 1830.0,
455.0, 1840.0)``), a setup entry of ``ch0_in_valid`` raised by 0.2 ns in a
model (``2 of 409 checks disagree``), the trigger's output delays removed
from an SDC (``no set_output_delay -max for trig_valid trig_event[*]``), and
the tck clock removed (``reads with 12 warnings``).

8.7 Run rel1: make signoff and make handoff from a clean clone
==============================================================

Run rel1 is ``make signoff`` and then ``make handoff`` in a fresh clone of
commit ed052bc, the release commit, with an empty build folder, as a new
user would run them. It started at 15:24 UTC. ``make signoff`` took 81
minutes: 38 for the flow from synthesis to the merged GDS, 29.5 for the
sign-off under the release bars and 13 for the eight project checks.
``make handoff`` took 3 minutes. Both passed::

    router violations on the final layout: 0 (build/kingbird/reports/6_final_drc.rpt)
    merge_gds: wrote build/kingbird/final.gds with 3 memories
    ...
    PASS  slack        60 of 60 items passed, 503 s
    PASS  lvs          12 of 12 items passed, 1214 s
    PASS  routing      6 of 6 items passed, 1344 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  ir           2 of 2 items passed, 1612 s
    PASS  rtl          7 of 7 items passed, 1770 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kingbird: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check_floorplan: PASS (0 failed)
    clock tree: func  slow  13729 sinks  30 SRAM pins  insertion  2.880 ns  min  2.494 ns  skew  0.386 ns  pass
    power ratios: pass
    ir drop check: pass
    SCAN SHIFT PASS: 16 chains, 1770 cycles
    four-state final: PASS; 15 reads, 288 trigger cycles, 0 unknown outputs
    mbist netlist final: PASS; 573392 ns simulated, 4 s simulation and 11 s in all
    equivalence: PASS build/kingbird/final.def equals the RTL (55 s)
    make signoff: PASS, sign-off and 8 project checks
    layout check: PASS, ...
    liberty check: PASS, 3 models
    sdc check: PASS, 3 modes

The lock check is not applicable in a clone without the locked copy beside
it; the working checkout's run full11 passed it. The clone rebuilt the same
final DEF (SHA-256 81cb2d1a12bedc35...), and every figure of the sign-off,
the power ratios (8.2% and 41.0%), the static drop (1.66% and 1.52% at 1.25
times full load), the clock tree and the rtl check's 2,087 of 44,362 points
on random cycles equal those of sections 8.4 and 8.5. The record check held
all 19 figures to runs/signoff.csv. Every hand-off view but the GDS is equal,
byte for byte, to the one built in the working checkout; the two GDS files
differ only in the dates of their library and structure records.

The SDC read-backs print three notes of OpenSTA's setup check on each mode,
which the check reports and does not fail on: the inputs without a budget
(resets, scan and IJTAG ports outside their modes), the 136 spare
flip-flops, whose clock is tied low, and 330 register pins that OpenSTA
finds reached by two clocks, as it does with the committed constraints.

That last note was examined after the release run, on the hand-off views
rebuilt from the clean clone of run ci13 (section 8.8). The 330 pins are the
clock pins of the registers behind the two test clock multiplexers (106 on
hclk in the AHB slave and its synchronizers, 218 on tck in the IJTAG network
and the TAP reset synchronizer) and the gates of the six lockup latches. OpenSTA disables the
multiplexers' other input under the mode's case analysis, and a timing
search from each of the 330 pins, with every path's launch clock collected,
found one clock only: hclk on 108 pins and tck on 222 in func and bist, and
clk on all 330 in shift. The note therefore counts the clock that the
constant select blocks, and no path is timed against it.

8.8 CI time: runs ci13, ci14 and ci15
======================================

Each run is ``bash .ci/run`` in a fresh clone, with no HOME set and nothing
else running on the machine. Run ci13 (commit 1f6c97c) is the first clean
run with the source lane on 4 cores beside the flow lane (commit 18cc6c9).
It passed all 30 steps in 49 minutes::

    PASS mutants (578 s)
    PASS coverage (25 s)
    PASS patch (2088 s)
    PASS final (26 s)
    ...
    PASS clock_tree (209 s)
    source lane: 712 s
    flow lane: 2952 s
    30 passed, 0 failed
    wall time 2952 s (49 min 12 s)

The source lane now ends long before the flow lane, so the wall time is the
flow lane's, and 35 of its 49 minutes are the patch stage. Each of its eight
rounds waits for the slowest of three full-chip rule checks, the one on the
DEF's coarse gcell grid (about 240 s at 4 threads, against about 170 s on
the 4 um grid), and the seven markers that stay after the fourth round
(section 8.3) keep it to its last round. The rule checker gave the same
report on the repaired DEF at 4 and at 8 threads (239 s and 144 s), so its
thread count changes only the time. After the stage, the checks on the final
netlist ran one after another, the clock-tree check's nine runs too (209 s),
and the early sign-off waited for its turn before the tree stages.

Three changes followed, none of which cuts a check or changes a layout
stage's thread count. The patch stage gives its three checks 6, 5 and 4
threads, 15 in all (commit ca33618). The early sign-off runs beside the tree
and routing stages, and the five checks on the final netlist run side by
side (commit 7ba5350). These made run ci14. The clock-tree check then runs
its nine mode and corner runs side by side, 33 s in place of 205 s (commit
b02dde9), which made run ci15.

Both passed all 30 steps and rebuilt the same final DEF as ci13 and the
closure layout (SHA-256 81cb2d1a12bedc35...). Run ci15 printed::

    PASS patch (1490 s)
    PASS final (18 s)
    PASS mbist_netlist (12 s)
    PASS scan_shift (14 s)
    PASS four_state (14 s)
    PASS clock_tree (24 s)
    PASS equivalence (52 s)
    flow lane ended (1882 s)
    source lane: 692 s
    flow lane: 1882 s
    30 passed, 0 failed
    wall time 1882 s (31 min 22 s)

The table below compares the three runs with the last clean run before the
lanes, that of commit b847dce (section 7.11).

==============================  =========  ========  ========  ========
Figure                          b847dce    ci13      ci14      ci15
==============================  =========  ========  ========  ========
wall time                       57 min     49.2 min  33.7 min  31.4 min
steps passed                    29 of 29   30 of 30  30 of 30  30 of 30
source lane                     ahead      712 s     708 s     692 s
flow stages before the patch    -          383 s     321 s     322 s
early sign-off                  -          149 s     120 s     121 s
patch stage                     -          2,088 s   1,472 s   1,490 s
checks after the final stage    -          306 s     205 s     52 s
==============================  =========  ========  ========  ========

The machine ran faster in ci14 and ci15 than in ci13: the stages before the
patch stage, which no change touched, took 321 and 322 s against 383 s, so
part of the patch stage's gain is the machine's and not the thread counts'.
CI still misses its aim of 30 minutes, by 82 s in ci15. After three changes
the flow lane is the patch stage's eight rounds (25 minutes) and the stages
before it, whose thread counts set the layout. The patch stage runs all
eight rounds because seven same-net spacing markers outlast them on this
layout (section 8.3), and shortening it would change the layout that was
signed off. A first, aborted try of ci13 ran with the
system Python, which refuses package installs, and failed its model and GDS
merge tests for want of NumPy and the klayout module; the runs above used
the machine's own Python environment, as CI does.
