==================================
Kingbird-MQT design review record
==================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the same documents. Each row
gives the failing case, its severity, the fix that the design carries (or the
reason for none) and the test or run that covers it. Runs of the top-level
testbench are named by their plusargs (``test=reset`` and so on).

.. list-table:: Review findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - rst_n held for 3 clk cycles during an AHB write: the clk side samples the
       still-high request after its reset and writes, while the hclk side has
       already answered ERROR.
     - high
     - A receiver acts on a request only after seeing it low since its reset; a
       requester waits for the acknowledge to fall; the clk reset state reaches
       hclk through a synchronizer that hresetn does not clear; each reset has a
       stated minimum length. The MBIST start bit follows the same rules.
     - ``test=reset``; ``tests/unit/control/run.sh``
   * - DR-2
     - Two SRAM clock gates: with A_CLK's gate closed in bist mode the BIST read
       registers have no launching clock in timing.
     - high
     - One gate a macro drives A_CLK, A_BIST_CLK and the read register.
     - sign-off timing in bist mode
   * - DR-3
     - The IJTAG input budget of 20 ns meets the falling tck edge 0.6 ns late in
       shift, where tck is replaced by clk at 40 ns.
     - medium
     - The IJTAG budgets cover func and bist only; the network is held
       deselected in shift.
     - sign-off sdc and slack in shift mode
   * - DR-4
     - A test clock mux tapped at a late leaf puts the hclk registers 0.5 ns
       behind the clk registers and a synchronizer path misses hold in shift.
     - medium
     - The muxes' clk inputs are tapped at the clk registers' mean arrival;
       hold is repaired in all three modes.
     - sign-off hold in shift mode; clock skew script
   * - DR-5
     - A BIST mode bit in a tck register that rst_n does not clear powers up as
       1 with tck stopped and closes every functional SRAM gate.
     - medium
     - The clk-domain flip-flop u_regs/bist_enable, reset by rst_n and loaded
       from the synchronized mode bits, drives the gates and A_BIST_EN.
     - ``test=tck_stopped``; gate-level runs from random starts
   * - DR-6
     - The host writes the limit table of a disarmed channel; the path sits
       behind closed unit gates and hreadyout stays low. Gates closing before the
       pipeline drains hold back the last symbol's event.
     - high
     - Each SRAM wrapper has its own gate for host accesses; unit gates close
       only after a 64-cycle drain.
     - ``test=ahb_access``; ``test=idle``
   * - DR-7
     - At +50 ppm a stuffed symbol every 20,000 samples finds every tap
       multiplier busy and is lost.
     - high
     - Two interpolants in one sample period; the update slot of the symbol
       before a stuffed one is skipped, decided from the sample stream.
     - ``test=ppm``; ``tests/unit/timing/run.sh``; ``tests/unit/equalizer/run.sh``
   * - DR-8
     - Back-to-back events write four words into the event log, so an AHB read
       there waits four cycles, and a tap restore makes a tap-store read wait
       EQ_TAPS cycles; a one-cycle wait was stated.
     - medium
     - Each wrapper returns host read data with a valid strobe and the bridge
       waits for it; the interface specification states the worst waits.
     - ``test=ahb_wait``
   * - DR-9
     - With symbols 8 cycles apart a 10-cycle loop reaches symbol n+2, with 12
       cycles apart n+1, so the same samples give different decisions.
     - medium
     - The phase from symbol n is applied to symbol n+2 exactly through a
       two-entry queue.
     - ``test=spacing``; ``tests/unit/carrier/run.sh``
   * - DR-10
     - The cells bar of 210,000 with the 1.5 size ratio passes a netlist of
       315,000 cells.
     - medium
     - None in the limits: the bar is a ceiling. EQ_TAPS sets the size after
       the first synthesis and the count is reported against 105,000.
     - cell count in runs/ and the README's target table
   * - DR-11
     - A 2,650 by 1,770 um die holds the synthesized cells at 62% but the
       routed design at 73%.
     - high
     - The first floorplan uses 2,820 by 1,880 um; the outline is recomputed
       from the routed cell area at RTL freeze.
     - floorplan check script; outline at RTL freeze
   * - DR-12
     - An SRAM clock offset spends half the skew cap while input hold still
       needs delay cells.
     - medium
     - SRAM clock pins are balanced with their registers within 0.1 ns; input
       hold is met with delay cells.
     - clock skew script; sign-off hold at both corners
   * - R2-1
     - Disarming in mid-traffic closes the unit gates while a history write
       request or a violation strobe is high, which hangs host reads of that
       bank or raises an event every cycle.
     - high
     - Disarm only blocks new samples; the gates close after the same
       64-cycle drain as for missing samples.
     - ``test=ahb_access``
   * - R2-2
     - hresetn falls while the first clk synchronizer stage holds a write
       request; the cleared payload is written to address 0.
     - high
     - Payload registers have no reset and hold until the acknowledge has
       fallen; hresetn's minimum length covers the longest access.
     - ``test=reset``; ``tests/unit/control/run.sh``
   * - R2-3
     - The first AHB transfer after hresetn is lost while the slave's release
       synchronizer still holds it in reset.
     - high
     - hresetn is released synchronously to hclk, as AHB-Lite specifies, and
       resets the slave directly. Its recovery is timed. Its removal is not
       checked: the master drives no transfer in the cycle that ends at the
       release edge, so the slave's next state there equals its reset state.
     - ``test=reset``; ``tests/unit/control/run.sh``
   * - R2-4
     - A tap restore into a disarmed or frozen channel never runs, because the
       equalizer gates are closed.
     - high
     - A pending tap save, restore or reset opens the equalizer gates until it
       completes.
     - ``test=ahb_access``

2. Findings from verification
=============================

The top-level testbench, the first placement and the first routed layout
found the faults below in the design as built. Each is fixed at its cause.

.. list-table:: Verification findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V-1
     - With tck stopped and tap_rst_n never asserted, the test data registers
       power up with bist_mode at 1; after rst_n the BIST enable flip-flop
       loads it and every SRAM ignores its functional port (DR-5 not closed
       by its own fix).
     - high
     - The mode bits are taken only after they have been seen low since
       rst_n ended, and their synchronizer resets to ones.
     - ``test=tck_stopped`` from an all-ones start; ``test=reset``
   * - V-2
     - Unit clock gates closed during reset leave the flip-flops behind them
       at their power-up values in simulation, which evaluates an
       asynchronous reset only on an edge; the equalizer's schedule assertion
       fired at the first samples.
     - medium
     - Every clock gate is open while rst_n is low.
     - every top-level run from zero, all-ones and random starts
   * - V-3
     - The host port ran from the bridge at the east end to a memory at the
       west end and through the access mux in one cycle, 3.3 ns short at
       placement.
     - high
     - Each memory wrapper registers its host inputs beside the macro, one
       clk cycle more a host access; the stated wait states include it.
     - placed timing (runs/3_place_slew.rst); ``test=ahb_wait``
   * - V-4
     - Timing-driven placement sized 547 scan flip-flops up to a larger
       drive, and the stitch left them on no chain. The shift simulation
       traced only the chains as written and passed.
     - high
     - The stitch takes scan flip-flops of every drive, and the chain check
       fails on any scan flip-flop that no chain reaches.
     - ``make scan-shift`` (runs/5_route_first.rst)
   * - V-5
     - In shift mode the falling-edge IJTAG update registers take scan_en
       and the first scan_in of their chain half a period after the edge
       that the scan budget counts from, 0.82 ns short.
     - medium
     - A rising-edge register retimes scan_en for them, a rising-edge
       register leads them in their chain, and scan_in passes a test-mode
       gate.
     - sign-off slack in shift mode; ``make scan-shift``
   * - V-6
     - The TopMetal1 straps began beside the first spine, so the westmost
       history banks had no VSS strap above them and their VSS pins were
       not connected to the grid.
     - high
     - The strap pattern starts at the west edge of the core.
     - sign-off grid check (runs/5_route_first.rst)

3. Findings from the review of the first full pass
===================================================

The signed-off first full pass was reviewed from its landed files. The
findings below were each fixed at their cause on a new layout.

.. list-table:: Findings on the first full pass
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - Synthesis named each bit of an unpacked array NAME[ELEMENT][BIT] and
       the register-level check against the RTL reads the array as one
       vector, so it paired none of 4,612 registers. A list of registers
       said to be moved took them out of the check, and 1,578 registers that
       they feed never changed in its random cycles, so the check gave no
       evidence on them.
     - high
     - Synthesis names each bit by its place in the whole array. The list of
       moved registers is removed.
     - sign-off ``rtl`` check, run full11 (run record "Closure layout",
       section 8.4)
   * - F-2
     - The idle and partial-load ratios divided total power, so the full-load
       denominator held the history banks' write power, while the budgets
       are set on standard-cell power.
     - medium
     - Both ratios are formed on standard-cell power (total less macro
       power) in all three runs, and the script prints the totals beside
       them.
     - ``make power-ratios`` and its failures on damaged runs (section 8.5)
   * - F-3
     - ``make signoff`` ran the command on whatever the build folder held,
       without rebuilding the layout or running the project's own checks.
     - high
     - ``make signoff`` builds the final layout and GDS, runs the sign-off
       under the release bars, then every project check, and fails when any
       fails.
     - ``make signoff`` from a clean clone, run rel1 (section 8.7)
   * - F-4
     - The README's layout picture showed the Metal5 straps over the whole
       block, so macros, units and supply spines could not be told apart.
     - low
     - ``make block-picture`` draws macros named by function, cells coloured
       by unit and channel, spare cells, the TopMetal1 spines and the clock
       trunk.
     - README picture of the closure layout
   * - F-5
     - CI took 57 minutes in its last clean run, against the 30 minutes that
       it aims at, because the source checks ran ahead of the flow.
     - medium
     - The source checks run beside the flow, with pinned thread counts.
       The patch stage's rule checks share the machine's 15 threads, and
       the checks on the final netlist run side by side. CI took 31.4
       minutes in run ci15, still 82 s over its aim.
     - ``bash .ci/run`` on a clean clone (section 8.8)

4. Findings from the review of the release 1.1 plan
===================================================

The plan of release 1.1, the single acquisition mode as a metal-only ECO,
was reviewed before the change was made, by a reviewer who had the
requirements, the architecture, the plan and the released design. The plan
was fixed for each finding below. Runs of the release 1.1 records are those
of section 9 of the run records.

.. list-table:: Release 1.1 review findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E-1
     - Single = 1, freeze on. Event A is accepted in cycle c and sets fired at
       the qualifier; a rearm in c+1 clears it; A reaches the queue head in
       c+2 and freezes the history; the next symbol finds fired = 0 and event
       B leaves, is logged and sets fired without freezing. One rearm lets two
       events out and the history holds A's window.
     - medium
     - Fired is set by the history event at the queue head, where the freeze
       is set, and the arm rise and rearm win in the same cycle. Single and
       fired sit in the channel's register unit and only the hold crosses to
       the qualifier.
     - Testbench run ``test=single`` (in the bench as ``test=tck_stopped
       then=single``), whose race part moves a rearm across every cycle from
       qualification to history event and checks that exactly one event is
       frozen after it and later ones are held
   * - E-2
     - The nets whose pins change are destroyed and rerouted; the router takes
       Metal5 for long runs and moves neighbouring wires and the clock trunk,
       so the frozen check fails on Metal5, TopVia1 and TopMetal1.
     - high
     - The ECO nets are routed on Metal2 to Metal4 in a scratch session in
       which every other net holds its wires as special wires, and spliced
       into the routed database. Every release 1.0 net of the change must lie
       below Metal5; the queue head's valid bit, which does not, is copied by
       a spare flip-flop.
     - ``frozen`` of level kingbird_eco1: Metal5, TopVia1 and TopMetal1
       unchanged, 107 nets rerouted (runs section 9.2)
   * - E-3
     - With single and fired on spare flip-flops whose scan pins stay tied, a
       stuck-at fault on fired or on the hold passes every scan pattern, and
       no check reports an unscanned functional flip-flop.
     - medium
     - The five used spare flip-flops join chains 8, 11 and 13 in metal,
       beside flip-flops of the same clk leaf, and the chain order follows.
     - ``make scan-shift-eco1`` through every chain of the ECO netlist
       (runs section 9.4)
   * - E-4
     - CI already took 31.4 minutes; a full detailed route of the ECO layout
       after the release 1.0 route would add to it.
     - low
     - The ECO stage routes only the ECO nets, in about a minute.
     - CI's recorded time (runs section 9.6)

5. Findings after release 1.1
=============================

The faults below were found in release 1.1 after its sign-off. Release 1.2
fixes each at its cause in a new layout of the patched sources. Runs are
those of section 10 of the run records.

.. list-table:: Findings after release 1.1
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P-1
     - Adaptation is turned on while the channel is idle after a stream with
       adaptation off. The update enable was last computed while the filter
       clock ran with adaptation off, so the first slot of the next stream is
       skipped and every later symbol differs from the model.
     - high
     - While no slot is in progress (no product issued, not kept), the
       update enable follows CONTROL[1] one filter cycle late.
     - ``test=adaptation`` (``adapt_on``, compared with the model case
       adapt_on)
   * - P-2
     - Adaptation is turned off just after a mid interpolant has kept its
       slot. The slot can issue no more products, so the next on-time
       interpolant aborts it (an assertion stops the simulation), and at the
       end of a stream a tap command waits for it for ever.
     - high
     - A kept slot ends at once when adaptation is off, and drops its error
       as a skipped slot does.
     - ``test=adaptation`` (``adapt_off_end``, ``adapt_off_stream``)
   * - P-3
     - rst_n falls a few hundred picoseconds before an edge at which a macro
       writes. The cleared address and data registers reach the macro inside
       its setup and hold window, and another word is written.
     - high
     - Every register that drives a macro's address or data pins, and the
       copy of the functional enable that selects the port, has no reset; so
       has the host port's busy flag. A reset can only lower the enables of
       the access under way.
     - ``make memory-pins`` on the synthesized and final netlists; no
       simulation shows the fault
   * - P-4
     - The crossing entry of hresetn and R2-3 said that its removal is
       timed, while the constraints drop the removal check.
     - low
     - The removal check stays off, with its reason stated: the master drives
       no transfer in the cycle that ends at the release edge, so the AHB
       slave's next state there equals its reset state. The removal of
       hresetn is not checked.
     - the crossing entry, the SDC comments and R2-3

6. Checked and found sound
==========================

The reviewers recomputed these and found no fault: the 24-cycle and 11-cycle
budget sums; 192 real products a symbol on 24 multipliers; the 41-bit event and
the two-entry merge queue with both channels triggering together; one write a
history bank every 8 cycles; the IR-drop plan; the idle and partial-load
estimates; the stage timing of the two-stage multiply, the Farrow interpolator
and the limit-table read; the I/O budgets; the insertion delay with large
buffers on the gated branches; and hresetn alone in mid-transfer.

For release 1.1 the reviewer found no fault in the timing of a 1 mm net with
spare repeaters 222 um apart, the spare counts and kinds near both ends of the
hold, the free bits CONTROL[6] and STATUS[4], the reset of each domain on the
new bits, and the crossings and equivalence of the change.
