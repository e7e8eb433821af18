.. ============================================================================
.. 10_release_1_2.rst
.. Release 1.2: adaptation control and reset-safe memory writes
.. ============================================================================

===================================================================
10. Release 1.2: adaptation control and reset-safe memory writes
===================================================================

Release 1.1 (commit 55abab2) had three faults in its RTL and one sign-off
record that claimed a check that the constraints leave out. Release 1.2
mends all four in one change, laid out anew: the fix of the memory writes
takes the reset off the 1,638 registers behind the macros' address and data
pins and adds 31 registers, which a metal-only change on the release 1.0
spares can't do. The RTL and
testbench of release 1.0 stay as released. The changes stand as
``eco/release_1_2_rtl.patch`` and ``eco/release_1_2_tb.patch``, applied
after release 1.1's patches to the copy under ``build/src`` that
``design.json`` names, and level ``kingbird`` signs off the patched design
with the locked limits. The ECO stage of release 1.1 stays in the tree and
runs at commit 55abab2.

10.1 Faults and mends
=====================

**Adaptation turned on while the channel is idle.** The update enable of
the equalizer's slot sequencer (``slot_enabled``) was computed only on the
filter clock, which stops while the channel is idle. After a stream with
CONTROL[1] = 0 it held 0, so the first slot of the next stream was skipped
as one "in progress when adaptation is turned on", and every later symbol
differed from the model. The enable now follows CONTROL[1] one filter cycle
late while no slot is in progress (no product issued and the slot not
kept). The timing recovery's clock starts with the filter clock, so the
enable has followed CONTROL[1] before the first interpolant of a stream
arrives.

**Adaptation turned off while samples arrive.** With CONTROL[1] low a kept
slot could issue no more products and had no term that ended it. The next
on-time interpolant aborted it, which the equalizer's assertion
``!abort_now`` treats as impossible, and at the end of a stream a tap
command waited for it for ever (busy stayed 1). A kept slot now ends at
once when adaptation is off (``adapt_stop``): it advances and drops its
error, as a skipped slot does.

**rst_n just before an SRAM write.** Every register that drove a macro's
address and data, and the port choice (``fn_access``, from the functional
unit's enable), had an asynchronous reset, and each macro's clock runs
through reset. A reset a few hundred picoseconds before a write edge could
bring a partly cleared address or data into the macro's window, or switch
the port, and write another word. The address and data registers, host and
BIST alike, now have no reset, and a copy of each functional enable without
reset (``fn_sel``: five history banks, the tap store, the event log, and
the carrier's ``table_sel`` and ``table_addr`` for the limit table) chooses
the port. The host port's busy flag has no reset either, since one that fell
before the request would issue a finished host access again. A reset can
then only lower the enables of the access under way.

**hresetn removal.** The crossing entries and review item R2-3 said that
hresetn's removal is timed, while the constraints drop the check. The
constraint stays, with its reason written in both: the master drives no
transfer in the hclk cycle that ends at the release edge, so the AHB
slave's next state there equals its reset state.

The ID reads 0x4B42_0102.

10.2 Tests
==========

Three testbench runs, ``adapt_on``, ``adapt_off_end`` and
``adapt_off_stream``, make up ``+test=adaptation``, chained after
``drain``. ``adapt_on`` plays the model case adapt_on (channel 0, 16-QAM
with ISI, EQ_STEP 10, limit table 0xFFF, adaptation turned on at a pause
once STATUS[3] reads 0) and compares 321 history words after the pause.
``adapt_off_end`` turns adaptation off at each of 21 cycle offsets around
the last mid interpolant of a short stream and then runs save, save, reset
and save on the idle channel. ``adapt_off_stream`` turns it off in mid
stream at 10 phases, and at 21 offsets before a 60-cycle gap with a save
right after the write. The model's cases may now hold such a pause, and
every earlier case is byte-identical (``make check-cases``).

.. list-table:: Adaptation runs (EQ_TAPS = 10)
   :header-rows: 1
   :widths: 22 26 26 26

   * - RTL
     - adapt_on
     - adapt_off_end
     - adapt_off_stream
   * - release 1.1
     - 180 words differ, the first ``sym_equalized[99] reads eea1d406,
       expected ee9ad414``
     - offsets 81 to 83: ``tap operation 0 on set 4 is still busy 18
       cycles after its write``
     - assertion ``!abort_now`` at phase 5
   * - release 1.2
     - pass
     - pass
     - pass
   * - release 1.2, enable mend reverted
     - the same 180 words
     - pass
     - pass
   * - release 1.2, ``adapt_stop`` removed
     - pass
     - offsets 81 to 83
     - assertion at phase 5

The failing windows are narrow: 3 of 21 offsets in each pause sweep and
phases 5 to 7 of 0 to 9 in mid stream. Built without assertions, the
mid-stream sweep at a sample every 4 cycles passes on both faulty RTLs, and
the gap sweep and ``adapt_off_end`` catch the fault at the ports. The bench
has no EQ_TAPS switch, so these runs are at 10 taps; the same pattern was
seen at 28 taps with a case regenerated for that size, outside the bench.

The sign-off's mutation check on the first release 1.2 bench caught 26 of
30 and 17 of 20 mutants. Three survivors got a test, chained onto existing
entries so that the bench keeps 12: ``limit_meet`` (host writes and reads
of both limit tables meeting the measurement's table reads; catches a host
access issued beside a functional read, 32 words wrong a round),
``history_post`` (a freeze with HISTORY = 133 records exactly words 0 to
133; catches a stuck bit of the post count) and ``bist_setup`` (three BIST
trials stopped at the same offset clear the same words; catches the drain
state counted in the setup). The check then caught 27 of 30 and 19 of 20.
Four survivors remain, none of which legal stimulus at the ports shows from
the zero and all-ones starts that the check uses:

- ``en_history`` never reset: caught from random starts 5 and 6 only
  (a bank select then powers up 1 and host accesses to it are never
  issued).
- The scan_out gate of chain 6 with its select stuck: the RTL ties the
  scan tail to 0, so the fault exists only in the stitched netlist.
- The limit table's clock gate not held open in reset: a difference in how
  simulation applies an asynchronous reset behind a closed gate.
- MARCH missing from the BIST compare window: needs a faulty memory;
  ``tests/mbist_fault`` catches it.

The unit benches now test the patched copy (``RTL_DIR``, by default
``build/src/rtl``), drive the new ``fn_sel`` and table ports and check that
no memory is enabled during and right after reset. A wrapper that chose the
port by ``fn_en`` instead of ``fn_sel`` would pass them, because they drive
both pins alike; the memory pin check (section 10.3) catches that.

10.3 Memory pin check
=====================

No simulation shows a write corrupted by rst_n, so ``make memory-pins``
checks the rule on the netlist: every A_ADDR, A_DIN, A_BM and BIST
counterpart pin of the 15 macros must trace back through combinational
cells only to constants and to registers whose reset and set pins resolve
to inactive constants.

.. list-table:: Memory pin check
   :header-rows: 1
   :widths: 40 12 48

   * - Netlist
     - Verdict
     - Counts
   * - release 1.1 sources, synthesized by the same flow
     - FAIL
     - 2,863 violations on 1,158 pins, every one a register on the
       synchronized reset (``u_ch0.u_raw0.u_port.host_address[8]``,
       ``u_ch0.u_history.raw0_wdata[5]``, ``u_regs.bist_enable`` among
       them)
   * - release 1.2, synthesized
     - PASS
     - 15 macros, 2,054 pins, 1,638 registers, 0 violations (6 s)
   * - release 1.2, final layout
     - PASS
     - the same counts, through the layout's hold delay cells (18 s)

``tests/memory_pins/run.sh`` runs the check on 25 cases made from one
hand-written netlist: 4 must pass and 21 must fail, each with its message
(a register on a reset net, a port, an unknown cell, an open pin and
others). It fails when an expectation is wrong.

10.4 Layout
===========

The patched design synthesizes to 133,967 cells (14,059 registers), 91 more
than release 1.1's synthesis, of which 31 are the port-choice copies. The
flow of release 1.0 laid it out unchanged but for the stage given below.
A trial of that flow on release 1.1's patched sources, before any release
1.2 change, ended with the routed repair at -0.873 ns: one update path of
channel 1's equalizer with 0.37 ns of clock skew between the filter and
update branches. The flow's closure depends on the netlist's placement, so
each layout below was judged at the routed repair and at sign-off.

.. list-table:: Release 1.2 layouts (router's figures, ns)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - first layout (l12a, flow of release 1.0)
     - release 1.2 layout (l12d, commit be14e25)
   * - placed setup WNS, slow
     - +0.339
     - +0.294
   * - setup WNS after the tree and mode repair, slow
     - +0.302
     - +0.310
   * - global route setup WNS (estimate)
     - -0.438
     - -0.777
   * - routed setup WNS before and after repair
     - -0.227, +0.257
     - -0.096, +0.256
   * - final setup WNS slow, hold WNS fast
     - +0.254, +0.090
     - +0.257, +0.080
   * - standard cells (fill excluded), utilization
     - 149,648, 62.8%
     - 148,862, 62.5%
   * - rule-checker markers left by the patch stage
     - 4
     - 2
   * - router violations
     - 0
     - 0
   * - clock insertion at slow (``make clock-tree-check``)
     - 3.051 (limit 3.0)
     - 2.639
   * - sign-off electrical
     - 295 reset pins over the slew limit
     - pass

The first layout's sign-off (run r12a, stopped once its cause was known)
failed the electrical check in every mode at the slow corner::

    FAIL  electrical   25 of 28 items passed, 496 s
      fail slew/func/slow_1p08V_125C: 295 pins over; worst
        u_ch1.u_raw0.u_port.host_data[11]$_DFF_P_/RESET_B 4.014 ns (at most 2.507)

Synthesis ties the reset pins of all 1,638 registers without reset to one
tie-high cell. Global placement buffered that net, and the placement
stage's tie repair splits only nets that a tie cell drives directly, so
1,788 reset pins stayed behind 519 buffered constant nets of inv_1 and
buf_1 chains. Three mends were tried:

- The tie repair ahead of ``repair_design`` in the placement stage (l12b):
  the same 1,788 pins behind buffers, since the buffers come from global
  placement.
- The tie repair at the floorplan (l12c): no reset pin behind a buffer
  after global placement, but the placement changed, and scan stitching
  stopped on a chain part of synchronizer first stages alone.
- ``flow/tie_buffers.tcl`` at the start of the placement stage's
  electrical repair (l12d): every buffer and inverter that a tie cell
  reaches, spares aside, gives way to a tie cell of the net's value for the
  loads that are not buffers (718 stages, 573 tie cells), and the tie
  repair then leaves no constant net on a buffer, at most 8 loads a tie.
  Global placement and the scan chains are those of l12a.

The first layout also missed the insertion delay limit (3.051 ns at slow,
latest sink ``u_ch1.u_history.interp_count[27]``); l12d's tree, built on
the repaired placement, reaches 2.639 ns. The tree has no other change, so
its margin is that of this placement.

10.5 Sign-off
=============

Run r12b (``signoff run signoff/kingbird.toml --record -j 8 --out
build/signoff/r12b``, commit be14e25, layout l12d with final DEF SHA-256
1343882a...) gave SIGNOFF PASS with 29 checks passed in 28 minutes and wrote
the level's record (runs/signoff.csv). Its main items::

    PASS  electrical   28 of 28 items passed, 508 s
    PASS  slack        60 of 60 items passed, 516 s
    PASS  rtl          7 of 7 items passed, 1668 s
            11978 of 14073 registers' next states proved equal to the RTL;
            14058 of 14058 registers' clocks, resets and sets; 2204 of 2204
            macro inputs; 0 differences in 64 random runs of 20000 cycles
    PASS  mutants      90 % (27 of 30), control 95 % (19 of 20)
    PASS  coverage     lines 100 % (1744), branches 100 % (864)
    PASS  lvs          292620 instances, 149461 nets, 264 ports, no fault
    PASS  drc          590 KLayout rules, 0 markers
    PASS  ir           VDD 1.05 % (12.6 mV), VSS 1.19 % (14.3 mV), at most 1.6
    PASS  routing      0 of 148371 signal nets open, 0 violations, 0 shorts
    PASS  gatesim      24 of 24 items passed
    SIGNOFF PASS kingbird: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record

Slack in ns from run r12b, TNS 0 everywhere, is given below.

.. list-table:: Slack of release 1.2 (setup / hold, ns)
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func
     - +0.028 / +0.232
     - +2.991 / +0.140
     - +3.293 / +0.075
   * - shift
     - +7.782 / +0.232
     - +12.575 / +0.140
     - +15.274 / +0.075
   * - bist
     - +0.028 / +0.232
     - +2.991 / +0.140
     - +3.293 / +0.075

10.6 Project checks
===================

Each project check passed on the release 1.2 layout (logs of the working
checkout, commit be14e25).

.. list-table:: Project checks of release 1.2
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Result
   * - ``make memory-pins``
     - PASS on the synthesized and final netlists: 15 macros, 2,054 pins,
       1,638 registers, 0 violations
   * - ``make check-floorplan``
     - PASS: outline 2,760 x 1,840 um, 15 macros, 264 pins on their edges;
       the placed DEF uses 59.1% of the core free of macros (plan 62%)
   * - ``make clock-tree-check``
     - insertion / skew, ns: slow 2.639 / 0.365, typ 1.682 / 0.225, fast
       1.146 / 0.151, over 13,765 sinks (14,093 in shift), 30 SRAM pins
   * - ``make power-ratios``
     - full 157.68 mW (cells 157.11); idle 12.78 mW, 8.1% (limit 15%), 0 of
       15 SRAMs enabled; partial 65.88 mW, 41.8% (limit 55%)
   * - ``make ir-drop``
     - at 1.25 x full load (197.1 mW): VDD 16.2 mV, 1.35%; VSS 18.0 mV,
       1.50% (limit 2.0%)
   * - ``make scan-shift``
     - 16 chains of 878 to 881 cells, 14,058 flip-flops and 4 lockup
       latches, 1,774 cycles
   * - ``make four-state``
     - RTL, synthesized and final netlists: 0 unknown outputs
   * - ``make mbist-netlist``
     - PASS on the final netlist, 573 us simulated
   * - ``make equivalence``
     - proved, 396 s on 4 threads

``make handoff`` built the views into build/handoff and read each back: the
LEF and GDS give the DEF's outline, 264 pins and layers with TopMetal2
unused, each Liberty model's 409 checks agree with a timing run of the
routed block within 3.2 ps at slow, 1.8 ps at typ and 1.5 ps at fast, and
the check of the three SDCs passed.

10.7 Clean clones and CI
========================

Run ci17 (``bash .ci/run`` with no HOME in a clean clone of commit 74d36ef)
passed 32 of 33 steps in 35.9 minutes (source lane 637 s, flow lane 2,151
s) and rebuilt the final DEF of the working checkout (SHA-256 1343882a...).
It failed equivalence: the proof on 4 threads left 488 compare points open
when its 600 s budget ran out, beside the other final-netlist checks and,
in its last minutes, the start of the clean-clone release run. The proof
now gets 8 threads and 1,200 s (commit e4623b8).

Run ci18 (the same on a clean clone of e4623b8), beside the release run
below for most of its time, passed 33 of 33 steps in 48.3 minutes (source
lane 909 s, flow lane 2,895 s, equivalence 251 s) and rebuilt the same
final DEF.

Run rel12 (``make signoff`` with HOME unset in a clean clone of commit
588a4c1, the layout and sources of r12b) built the layout from nothing, the
final DEF of the working checkout, and passed the nine project checks
(equivalence in 340 s on 4 threads, as that commit had it), in 90.8 minutes
in all beside run ci18. Its
sign-off under the release bars passed 28 checks and failed lvs, which
could not run: the layout extractor crashed at its start (a null pointer in
libc, right after reading its start-up file), with HOME unset::

    ERROR lvs          6 of 7 items passed, 1160 s
            error run: magic exited with -11: Switching to BOX tool.
    SIGNOFF FAIL kingbird (not signed off): 28 passed; failed: lvs

Run rel12b, the sign-off alone again in that clone with HOME set to an
empty folder (``signoff run signoff/kingbird.toml --release -j 8``), gave
SIGNOFF PASS with 29 checks passed (record 19 of 19, lvs among them) in 27.3 minutes. The lock check is not applicable in a clone without the locked
copy beside it; it passed in the working checkout (r12b, 3 of 3).

10.8 Open and unchecked
=======================

- CI takes longer than its 30-minute aim: 35.9 minutes mostly alone
  (ci17) and 48.3 minutes beside a second build (ci18). The flow's patch
  stage, eight rounds over the rule checker's markers, is most of it.
- Four mutants survive (section 10.2); the adaptation runs hit their
  failing windows at few offsets and run at EQ_TAPS = 10 only.
- The insertion delay at slow, 2.639 ns against 3.0 ns, is that of this
  placement; the first layout's tree reached 3.051 ns with the same
  settings.
- The kit's extra DRC rules and the density check were not run on release
  1.2; the ir check is static.
- The rtl check rests 2,095 of 14,073 registers' next states on 64 random
  runs with no difference; ``make equivalence`` proves the whole netlist.
- With HOME unset, sign-off's lvs does not run (rel12); with an empty
  HOME folder it does (rel12b). CI does not run lvs.
- The design is about 28% above the planned 105,000 cells.
