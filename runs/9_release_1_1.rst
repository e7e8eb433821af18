.. ============================================================================
.. 9_release_1_1.rst
.. Release 1.1: the single acquisition ECO and its sign-off
.. ============================================================================

======================================================
9. Release 1.1: single acquisition as a metal-only ECO
======================================================

Release 1.1 adds single acquisition (interface specification, section 3.4)
as an engineering change in the metal layers of the release 1.0 layout, on
its spare cells (design specification, section 12). The start is the
release 1.0 final DEF that ``make final`` rebuilds from the frozen sources
and scripts (SHA-256 81cb2d1a12bedc35..., the closure layout of section 8).
The change is ``make eco``: ``flow/7_1_eco.tcl`` edits the netlist,
``flow/7_2_eco_route.tcl`` routes the changed nets with every other net
held, ``scripts/splice_nets.py`` writes their wires into the edited DEF, and
``flow/7_4_eco_final.tcl`` writes the final files. Figures without a run
named below are those of the ECO layout of commit 58d75c6, whose final DEF
has the SHA-256 7a434912b9d0a0c8...

9.1 ECO stage
=============

The first mapping tapped each signal where the RTL names it, and routed the
changed nets with the rest held. Five attempts followed, each on a cause read
from the reports.

.. list-table:: ECO stage attempts
   :header-rows: 1
   :widths: 22 40 38

   * - Attempt
     - Seen
     - Cause and fix
   * - Queue head bits tapped directly
     - Router's slow setup WNS from +0.219 to +0.155 ns, on
       queue_event[81] to freeze_index[29] of both history units
     - The long wires to the register units loaded the nets that start the
       freeze index paths. Spare inverters beside the drivers now take the
       bits and drive the long wires: WNS back at +0.219 ns.
   * - First scratch route
     - Two pins with no access point: the Q pin of channel 1's single
       flip-flop and a spare tie output
     - A Metal2 wire of ``u_ch1.u_config._0033_`` ran over the unused Q
       pin; that net (Metal2 and Metal3 only) is now routed again with the
       change. Constants come from tie nets that keep other loads.
   * - Frozen check, run eco1_frozen (first)
     - ``layer/Metal5`` 7 changes, ``TopVia1`` and ``TopMetal1`` 1 each,
       on nets ``_0844_``, ``_0845_``, clk leaf 72, ``net19886``,
       ``net37517``, ``net37524``, ``net6575``
     - These release 1.0 nets gained a load and were routed again below
       Metal5, which dropped their upper wires. The stage now refuses such
       a net, and each tap moved to a copy of the signal below Metal5.
   * - Branches on kept wires
     - 40 router violations on the final check (17 cut shorts, 20
       overlaps, 2 spacing, 1 on a tie), all at the old pin from which a
       branch started; keeping the old via as the net's own wire gave
       1,381 violations in the router's passes
     - A branch's via met the old via on the same pin. Dropped: every
       changed net is routed again whole, and the queue head's valid bit,
       which runs on TopMetal1, is copied by a spare flip-flop, which the
       RTL patch names (``head_valid_copy``).
   * - STATUS decode tapped at its NOR3
     - Router's slow setup WNS -0.193 ns, rb_addr[5] to channel 0's
       rb_rdata[1]; the decode net's slew 3.0 ns at 0.157 pF
     - A spare inverter beside the NOR3 now drives the two channels: WNS
       back at +0.219 ns.

The final stage, on the release 1.0 final database::

    eco: 46 spares used (11 sg13g2_nor2_2, 14 sg13g2_inv_2, 8 sg13g2_nand2_2, 5 sg13g2_sdfrbpq_1, 8 sg13g2_mux2_2)
    eco: 107 nets touched: 46 new, 61 of release 1.0 lose their wires
    eco route: 30842 nets held as 574172 special shapes
    splice: 107 nets written from build/kingbird_eco1/7_2_eco_route.def, 100 of them with wires
    router violations on the changed layout: 0
    eco endpoints: 26 flip-flop inputs
    eco endpoints: worst setup 3.581 ns at spare_ch1_06_sdfrbpq_1_1/D
    eco endpoints: worst hold  0.172 ns at u_trigger.qual_event[48]$_DFF_PP0_/SCD

The seven nets without wires are tie nets whose every load went to the
change. The picture below (``make eco-picture``) shows the change region,
about 1,500 to 2,550 um east and 440 to 1,350 um north: the changed nets on
Metal2 (blue), Metal3 (green) and Metal4 (orange), the SRAM macros in grey,
unused spare groups in pink, and each group in use in red with its count of
cells in use.

.. image:: ../doc/images/eco1.png
   :width: 900

The router's timing of the whole layout is that of release 1.0,
as the table below shows.

.. list-table:: Router's timing before and after the change
   :header-rows: 1

   * - Figure
     - Release 1.0 final
     - Release 1.1 final
   * - Setup WNS, slow
     - +0.219 ns
     - +0.219 ns
   * - Hold WNS, fast
     - +0.086 ns
     - +0.086 ns
   * - Router violations
     - 0
     - 0
   * - Cells
     - 290,997 instances
     - 290,997 instances

``make eco`` from the release 1.0 final database took 43 s on a machine
busy with a sign-off run. The masks that change are Metal1 to Metal4 and Via1 to Via3;
Via4, Metal5, TopVia1 and TopMetal1 and every base layer keep every shape
(section 9.2).

9.2 Sign-off of kingbird_eco1
=============================

Run eco1a signed off the first complete ECO layout (``signoff run
signoff/kingbird_eco1.toml --record -j 8``, every group but drc, which ran
on its own with the extra rules, section 9.3): 29 checks passed, none
failed, in 39.4 minutes. The equivalence proof of that netlist (``make
equivalence-eco1``) then found no relation between the registers: in the
netlist, fired was set from the spare flip-flop that copies the queue head's
valid bit, which agrees with the original only from reset on, so the
netlist did not equal the RTL from every power-up. Claimed from reset (mode
reset, with the three resets held four ticks) the proof was still open
after 1,181 s. The RTL patch now names the copy (``head_valid_copy``,
loaded from the same next state), which leaves the layout as it was and
changes the reference.

Against that RTL the proof on 4 threads left 192 points open after 600 s,
all in products of channel 1's carrier loop: the patched sources'
synthesis, which gives the proof its hints, builds those multipliers
otherwise than release 1.0's synthesis did (9,170 cells against 9,229 in
u_ch1.u_carrier), while the ECO netlist keeps release 1.0's. Hints from
release 1.0's synthesis left 290 open. On 8 threads with the patched hints
the proof passed in 166 s, and ``make equivalence-eco1`` now runs so.

Run eco1b, the same command on the layout and RTL of commit 58d75c6, wrote
the level's record (runs/signoff.csv): 29 checks passed, none failed, in
32.9 minutes. Its main items are below; the frozen check ran again with
Via4 in its layers (run eco1_frozen2): 9 of 9 items passed.

::

    PASS  frozen       8 of 8 items passed, 839 s
            base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0,
            layer/Metal5 0, layer/TopVia1 0, layer/TopMetal1 0
    PASS  goals        10 of 10 items passed
            cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
            nets_rerouted 107 (107 to 107)
    PASS  slack        60 of 60 items passed
    PASS  rtl          7 of 7 items passed
            11957 of 14042 registers' next states proved equal to the RTL;
            2085 of 44377 compare points rest on 64 random runs of 20000
            cycles, 0 differences
    PASS  equiv        6 of 6 items passed (14043 of 14043 registers)
    PASS  mutants      86.7% (26 of 30), control 85% (17 of 20)
    PASS  coverage     lines 100% (1741), branches 100% (854)
    PASS  lvs          290997 instances, 150767 nets, 264 ports, no fault
    PASS  routing      0 of 149723 signal nets open, 0 violations, 0 shorts

Slack in ns, from run eco1b, TNS 0 everywhere; the same as release 1.0's run
full11 to the picosecond but for the worst setup (+0.0188 against +0.0187).

.. list-table:: Slack of kingbird_eco1 (setup / hold, ns)
   :header-rows: 1

   * - Mode
     - slow_1p08V_125C
     - typ_1p20V_25C
     - fast_1p32V_m40C
   * - func
     - +0.019 / +0.218
     - +3.014 / +0.128
     - +3.580 / +0.073
   * - shift
     - +9.321 / +0.218
     - +13.654 / +0.128
     - +16.022 / +0.073
   * - bist
     - +0.019 / +0.218
     - +3.014 / +0.128
     - +3.580 / +0.078

The worst setup path is release 1.0's (g_tap[2].product_low[22] to
tap_q[174] of channel 1's equalizer). The change's own endpoints have at
least 3.58 ns of setup slack at the router's slow corner (section 9.1), and
the clock slew of the new sinks is the worst of the tree at 98.4 ps (limit
150 ps, spare_ch1_06_sdfrbpq_1_2/CLK).

9.3 Extra DRC rules
===================

Run eco1_drc (``signoff run signoff/kingbird_eco1.toml --only drc``, without
the release bars, so with the kit's extra rules) checked the release 1.1 GDS
of the ECO layout of section 9.1 with 862 KLayout rules, against 590 in the
release runs: no marker. It took 65.8 minutes (3,945 s in the check) and at
most 7.6 GB, beside other runs; the longest part was the extra rule set of
one table, 3,549 s on one core. Density was not checked, as the run notes.

::

    PASS  drc          3 of 3 items passed, 3945 s
            gds/wires: 0 shapes of the database are missing from the GDS
            gds/cells: 0 cells differ between the GDS and the database
            deck: ran 862 KLayout rules
    Number of DRC errors for maximum rule set: 0    (each of the six extra tables)

9.4 Project checks
==================

The project checks ran on the ECO's final netlist (``make -k
project-checks-eco1 check-floorplan-eco1``, 14.4 minutes), each in its own
folder. The first scan check failed: it held every spare flip-flop off the
chains, and the five in use are on them. It now takes the ECO stage's list
of used spares, which must be on a chain, and still holds the others off;
given release 1.0's netlist with that list it fails (5 scan flip-flops on no
chain).

.. list-table:: Project checks of release 1.1
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Result
     - Release 1.0 (closure layout)
   * - Scan shift
     - 16 chains of 876 to 879 flip-flops (14,027 and 6 lockup latches;
       chains 8, 11 and 13 longer by 2, 1 and 2), shift clean, order file
       as traced, 131 unused spares off the chains
     - 876 to 877 (14,022)
   * - Four-state
     - no unknown output on RTL, synthesized and final netlists
     - the same
   * - MBIST on the final netlist
     - passes in all three segments
     - the same
   * - Equivalence
     - proved in 212 s on 8 threads
     - proved in 82 s on 4
   * - Clock tree
     - slow 2.880 / 0.386 ns, typ 1.859 / 0.258, fast 1.272 / 0.181,
       over 13,734 sinks (14,064 in shift)
     - the same over 13,729 (14,059)
   * - Power ratios
     - idle 13.153 mW, 8.3% of 159.130 mW; partial 65.310 mW, 41.0%; 0 of
       15 SRAMs enabled in idle
     - 8.2% and 41.0%
   * - Static drop at 1.25 x full load
     - VDD 19.9 mV (1.66%), VSS 18.3 mV (1.52%)
     - the same
   * - Floorplan
     - 2,760 x 1,840 um, 63.0%, 264 pins on their edges
     - the same

The single acquisition runs of the testbench have known weaknesses, none
of which is a failing test:

- The sweeps of a rearm and of a write of single across an event's cycles
  run on channel 0 only, so a channel 1 event behind a channel 0 event of
  the same cycle, whose history event comes a cycle later, is not swept.
- A deliberate fault that sets fired at the qualifier (E-1) is caught at one
  point of the rearm sweep and by the write sweep, and one in which the
  history event beats a rearm at a single point; no other run catches
  either.
- The bench infers the cycle of a rearm or write from the sweep, so a design
  that moved every such effect by one cycle alike would still fit.
- Every single acquisition run uses QPSK, the REGION cause and a
  post-trigger length of 4, and checks the freeze on the measurement bank
  alone.

9.5 Hand-off
============

``make handoff-eco1`` built the release 1.1 views from the ECO layout into
build/handoff_eco1 and read each back in 221 s: the layout check (outline,
254 LEF pins and 264 GDS pins as the DEF's, TopMetal2 unused), the Liberty
check at three corners (409 checks each, largest gaps 3.4, 2.1 and 1.4 ps)
and the SDC check of the three modes all passed. The sizes are in the
integration notes, section 12.5.

9.6 CI
======

Run ci16 ran ``bash .ci/run`` with no HOME on a clean clone of commit
7f5f62a, whose design, scripts and layouts are those of 33be841: 42 of 42
steps passed in 38.9 minutes (2,335 s). The source lane took 1,383 s, of
which release 1.1's synthesis, bench, mutants and coverage took 681 s
(mutants 621 s), and ended well before the flow lane. The flow lane took
2,333 s: release 1.0's flow and checks to 2,061 s, then the ECO stage in
36 s and release 1.1's floorplan check, early sign-off, scan, four-state,
MBIST, equivalence (199 s on 8 threads) and clock-tree checks in 236 s.

.. list-table:: CI time
   :header-rows: 1

   * - Run
     - Commit
     - Minutes
     - Patch stage
     - Release 1.1 steps in the flow lane
   * - ci15
     - b02dde9
     - 31.4
     - 1,490 s
     - none
   * - ci16
     - 7f5f62a
     - 38.9
     - 1,625 s
     - 272 s

The ECO stage routes only the 107 changed nets, so release 1.1 adds 4.5
minutes to the flow lane (E-4). The rest of the 7.5 minutes over ci15 is
the release 1.0 flow, mostly the patch stage, which took 135 s longer on
the same layout and thread counts with no other run on the machine. CI
still misses its 30-minute aim, by 8.9 minutes.

9.7 Clean-clone run
===================

Run rel11 cloned commit 33be841 into an empty folder and ran ``make
signoff`` with no HOME, as a new user would. It rebuilt release 1.0's
closure layout (final DEF SHA-256 81cb2d1a..., as the working checkout's),
synthesized the patched copy, applied the ECO (final DEF SHA-256
7a434912..., as the working checkout's), signed off both levels under the
release bars and ran the eight project checks of each. Every part passed in
2 hours 15 minutes, at most 16.6 GB::

    SIGNOFF PASS kingbird: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS kingbird_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
    make signoff: PASS, sign-off of kingbird and kingbird_eco1 and 8 project checks of each

.. list-table:: Run rel11 by part
   :header-rows: 1

   * - Part
     - Minutes
     - Result
   * - Release 1.0 flow to the final GDS
     - 30.6
     - 0 router violations, same final DEF
   * - Patched synthesis and ECO stage
     - 0.8
     - 46 spares, 107 nets, 0 router violations, same final DEF
   * - ``signoff/kingbird.toml --release``
     - 30.2
     - SIGNOFF PASS, 29 passed, record 19 of 19
   * - Project checks of release 1.0
     - 15.4
     - 8 of 8 pass (equivalence 71 s)
   * - ``signoff/kingbird_eco1.toml --release``
     - 42.0
     - SIGNOFF PASS, 30 passed (frozen 9 of 9, drc 590 rules with no
       marker, record 19 of 19)
   * - Project checks of release 1.1
     - 15.9
     - 8 of 8 pass (equivalence 217 s on 8 threads)

The lock check is not applicable in a clone that has no locked copy beside
it; in the working checkout it passed for both levels (runs eco1b and
full11).
