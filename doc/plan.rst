=====================================
Kingbird-MQT design specification
=====================================

1. Design
=========

Kingbird-MQT is the two-channel modulation-quality trigger of a vector signal
analyzer's acquisition ASIC, built in IHP SG13G2 for a 125 MHz main clock.
Each channel takes complex baseband at two samples per symbol, recovers symbol
timing, equalizes, tracks the carrier, measures the error vector and decision
region of every symbol and records samples, symbols and measurements in its
history memories. A shared trigger unit qualifies limit violations into 41-bit
events for the capture controller and logs them. An AHB-Lite slave gives the
host access to registers and memories, and memory BIST is reached from the
chip's JTAG TAP through an IEEE 1687 network.

The block is one flat level, ``kingbird``. No partition is hardened, so the
timing of the block is the flat timing of this level and no hierarchical
timing script applies.

Ports, registers, the event format and the host's view of every ordering
question are given in the Kingbird-MQT interface specification. This document
gives the internal architecture, the arithmetic that the reference model
follows bit for bit, and the floorplan and clocking.

2. Main figures
===============

The block is sized by the figures below.

========================================  ==========================
Item                                      Value
========================================  ==========================
Main clock ``clk``                        125 MHz (8.0 ns)
Host clock ``hclk``                       50 MHz (20 ns), asynchronous
Test clock ``tck``                        20 MHz (50 ns), asynchronous
Samples                                   16-bit I and Q, two a symbol
Sample rate per channel                   at most one every 4 cycles
Symbol rate per channel                   one every 8 cycles (15.625 Msym/s)
Symbol-rate offset tracked                +-100 ppm
Modulations                               QPSK, 16-, 64- and 256-QAM
Equalizer length ``EQ_TAPS``              even, 10 to 28 (24 planned)
Trigger latency                           at most 24 cycles
Carrier loop                              at most 11 cycles, two symbols
SRAMs                                     15 single-port macros
Planned size                              about 105,000 cells
========================================  ==========================

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The three clocks are listed below. Setup uncertainty is 240 ps and hold
uncertainty 50 ps on each.

=======  ======  =========  ==============================================
Clock    Port    Period     Use
=======  ======  =========  ==============================================
clk      clk     8.0 ns     data path, registers, MBIST; 40 ns in shift
hclk     hclk    20 ns      AHB-Lite slave
tck      tck     50 ns      IEEE 1687 network
=======  ======  =========  ==============================================

In test mode (``test_mode`` = 1) the clock muxes ``u_hclk_mux`` and
``u_tck_mux`` replace hclk and tck by clk, so every flip-flop shifts on clk.

3.2 Resets
----------

Each domain has its own reset. A reset of one domain alone resets only that
domain. The table gives each reset's behaviour and its minimum length, which
covers every synchronizer and handshake that the reset must clear.

==========  =========================================  ======================
Reset       Behaviour                                  Minimum length
==========  =========================================  ======================
rst_n       Asserted asynchronously, released through  100 ns (13 clk, 5 hclk)
            ``u_rst_sync``. Clears the whole clk
            domain. Sample inputs are ignored, and the
            AHB slave answers ERROR until the hclk side
            has seen the reset end.
hresetn     Asserted asynchronously and released       400 ns (20 hclk, 50 clk)
            synchronously to hclk by the system, as
            AHB-Lite requires. Clears the AHB slave.
            A transfer in the first hclk cycle after
            release is accepted.
tap_rst_n   Asserted asynchronously, released through  150 ns (3 tck)
            ``u_tap_rst_sync``. Closes every SIB and
            clears the test data registers.
==========  =========================================  ======================

The rst_n length is set by the hclk side: the clk-domain reset state reaches
hclk through a two-stage synchronizer that hresetn does not clear, so rst_n
must stay low for three hclk periods (60 ns) plus the four clk cycles of its own
release, which gives 92 ns and is rounded up to 100 ns.

The hresetn length is set by the longest request that the clk side may already
have accepted when hresetn falls. That side completes it with the payload that
the hclk side holds in registers without reset, then drops its acknowledge. The
longest such request is a tap-store access during a restore, EQ_TAPS + 8 clk
cycles (288 ns at 28 taps), and the acknowledge then takes two hclk periods to
fall on the hclk side, so hresetn must stay low for at least 328 ns, rounded up to
400 ns.

The tap_rst_n length is three tck periods, two for the release synchronizer
and one for the SIB update registers.

3.3 Crossings
-------------

Every crossing between clocks is a four-phase level handshake or a two-stage
synchronizer (``kb_sync``). The handshake rules are:

- A receiver acts on a request only after it has seen the request low since its
  own reset ended.
- A requester raises a new request only after it has seen the acknowledge low.
- Payload registers in both directions have no reset, load only while the
  request and the synchronized acknowledge are both low, and hold until the
  acknowledge of their request has fallen.

With these rules a reset of either side can end a transfer, but can never
create one, repeat one, or change its address or data. The MBIST start bit
follows the same rules.

3.4 Modes
---------

Three modes are signed off, each with its own constraint file.

=======  ===========  ==========================================  =====================================
Mode     clk period   Case analysis                               Live paths
=======  ===========  ==========================================  =====================================
func     8.0 ns       test_mode 0, scan_en 0, bist_enable 0       data path, AHB, IJTAG access
shift    40 ns        test_mode 1, IJTAG network deselected       scan chains, on clk only
bist     8.0 ns       test_mode 0, scan_en 0, bist_enable 1       at-speed MBIST, IJTAG access
=======  ===========  ==========================================  =====================================

The BIST enable is the clk-domain flip-flop ``u_regs/bist_enable``, reset by
rst_n and loaded from the synchronized OR of the three ``bist_mode`` bits of the
test data registers. Functional operation therefore never depends on tap_rst_n
or on tck running, and case analysis is set on that flip-flop.

4. Architecture
===============

4.1 Units
---------

Each channel is one instance of ``kb_channel`` (``u_ch0``, ``u_ch1``). Its units
are listed in data-flow order.

==================  ====================  ==========================================================
Instance            Module                Function
==================  ====================  ==========================================================
u_chN/u_config      kb_channel_regs       channel registers, unit clock-gate enables, drain counter
u_chN/u_input       kb_sample_in          port registers, 4-cycle spacing check, arm gate
u_chN/u_timing      kb_timing_recovery    cubic Farrow interpolator, Gardner detector, timing NCO
u_chN/u_equalizer   kb_equalizer          T/2-spaced complex LMS equalizer, tap save and restore
u_chN/u_carrier     kb_carrier_loop       derotator, slicer, phase detector, loop filter, NCO
u_chN/u_measure     kb_measure            error power, limit table read, cause flags
u_chN/u_history     kb_history            history writes and freeze after trigger
u_chN/u_mbist       kb_mbist              March C- controller for the channel's seven SRAMs
u_trigger           kb_trigger            qualification, merge, output register, event log writer
u_ahb               kb_ahb_slave          AHB-Lite slave (hclk)
u_bridge            kb_bus_bridge         handshake bridge, register bus, memory host ports (clk)
u_regs              kb_registers          global registers and the BIST enable flip-flop
u_ijtag             kb_ijtag_network      three SIBs and three MBIST test data registers (tck)
u_log_mbist         kb_mbist              March C- controller for the event log
==================  ====================  ==========================================================

4.2 Symbol flow and capacity
----------------------------

A channel accepts one sample every four cycles at most and produces one
symbol every eight cycles. The transmitter's symbol clock may run 100 ppm
faster than the sampling, so the timing loop occasionally computes two
interpolants from one sample window. Such a symbol is called stuffed.
Every unit has capacity for it:

- The interpolator computes two interpolants in one sample period, one cycle
  apart.
- The equalizer runs the update slot of symbol n only when the mid interpolant
  after symbol n arrives, and skips it when the following symbol is stuffed.
  A stuffed symbol therefore always finds the multipliers free, and no symbol
  waits.
- The carrier loop takes each phase from a two-entry queue, so a symbol's phase
  does not depend on the spacing of the symbols.

The skip rule is a property of the sample stream, not of cycle timing, so the
reference model follows it at symbol level and matches the RTL at every legal
sample spacing.

4.3 Trigger latency
-------------------

The path from a symbol's last sample at the input port to ``trig_valid`` has
at most 24 cycles for every symbol, stuffed ones included. The last sample is
the newest sample of the window of the symbol's on-time interpolant. The budget
is shared out as follows.

===================================================================  ======
Stage                                                                Cycles
===================================================================  ======
input port register                                                  1
interpolator (Farrow sums, three products with powers of mu, sum)    5
equalizer, newest product to output register                         6
derotator (two stages) and slicer                                    3
error power in parallel with the limit table read, compare           3
trigger qualification, channel merge, output register                3
margin                                                               3
===================================================================  ======

The measured latency of each unit is given in section 5.

4.4 Carrier loop delay
----------------------

The loop from the equalizer output register to the phase applied at the next
derotation has at most 11 cycles.

=======================================  ======
Step                                     Cycles
=======================================  ======
derotator multiply                       2
rounding and slicer                      1
phase detector multiply                  2
loop filter                              1
NCO accumulate                           1
sine and cosine table                    2
register at the derotator input          1
margin                                   1
=======================================  ======

The phase computed from symbol n is applied to symbol n+2 exactly. Two symbols
are never closer than 12 cycles apart (a stuffed symbol 4 cycles after its
predecessor, then 8 cycles to the next), which is longer than the 11-cycle loop,
so the phase is always ready. When symbols are further apart, the phase of
symbol n+1 may also be ready before symbol n+2 arrives, and the two-entry queue
keeps it for symbol n+3. The loop delay is therefore two symbols at every legal
sample spacing.

4.5 Clock gating
----------------

Seven unit clock gates in each channel (``u_cg_input``, ``u_cg_timing``,
``u_cg_eq_filter``, ``u_cg_eq_update``, ``u_cg_carrier``, ``u_cg_measure``,
``u_cg_history``) sit near the root of the clock tree. Their enables come
straight from flip-flops in ``u_config``, because the gates receive the clock
about 1.5 ns before the registers that drive them.

A drain counter in ``u_config`` is loaded with 64 on every sample that the
channel accepts and counts down. The channel is active while the counter is not
zero. The enables follow from it.

=================  ========================================================
Gate               Open when
=================  ========================================================
u_cg_input         armed, or active
u_cg_timing        a sample arrives while armed, or active
u_cg_eq_filter     as u_cg_timing, or a tap save, restore or reset pending
u_cg_eq_update     as u_cg_timing with adaptation on, or a tap command
                   pending
u_cg_carrier       as u_cg_timing
u_cg_measure       as u_cg_timing
u_cg_history       as u_cg_timing
=================  ========================================================

The enables use the sample valid bit at the port, so the gates are open by the
cycle in which the registered sample reaches the next unit. The 64 cycles cover
the 24-cycle trigger path, the history writes and the delayed LMS error of the
last symbol. A disarm stops new samples at ``u_input`` and lets the pipeline
drain before the gates close, so no strobe is frozen high and no write request
is left pending. Each SRAM wrapper has its own gate, opened by a functional, a
host or a BIST access, so the host can read and write every memory of a
disarmed or idle channel. The MBIST controllers have their own gates, opened by
``bist_enable``.

5. Arithmetic
=============

The reference model (``model/``) follows this section bit for bit.
All values are two's complement unless marked unsigned. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity, and sat16 clamps
to the range of a 16-bit signed value.

.. The unit sections 5.1 to 5.6 are completed from the units' arithmetic.

6. Memories
===========

Every SRAM is a single-port IHP macro behind a wrapper. The wrappers are listed
below.

=====================  ==================================  =========================================
Wrapper                Macro                               Instances
=====================  ==================================  =========================================
kb_sram_512x32         RM_IHPSG13_1P_512x32_c2_bm_bist     u_chN/u_raw0, u_raw1, u_sym_interp,
                                                           u_sym_equalized, u_sym_measure,
                                                           u_trigger/u_event_log
kb_sram_256x32         RM_IHPSG13_1P_256x32_c2_bm_bist     u_chN/u_tap_store
kb_sram_256x16         RM_IHPSG13_1P_256x16_c2_bm_bist     u_chN/u_limit_table
=====================  ==================================  =========================================

Each wrapper registers the read data in flip-flops placed at the macro's pins,
and registers the BIST controller's address, data and controls before the
macro. One clock gate drives both ``A_CLK`` and ``A_BIST_CLK`` and the read
register, because the macro's Liberty gives ``A_DOUT`` an arc from ``A_CLK``
alone. ``A_DLY`` is tied to 1 and the bit masks are tied high, since every write
is a whole word. ``A_BIST_EN`` comes from ``u_regs/bist_enable``.

A functional access has priority over a host access. A host access is issued
in a cycle without a functional access and returns its data with a valid
strobe two cycles later. No SRAM is enabled in idle.

At slow_1p08V_125C the 512x32 macro's clock-to-output is about 6.5 ns, so the
read data keeps about 0.6 ns for its wire after 5% OCV, 240 ps of uncertainty
and the setup of the scan flip-flop. The read register therefore stands beside
the pins, and the SRAM clock pins are balanced with the registers around them
to within 0.1 ns. Hold into the SRAM inputs (0.85 to 0.9 ns at the slow corner)
is met with delay cells.

7. Floorplan
============

7.1 Outline
-----------

The outline is a 3:2 rectangle, wider than tall, at 62% utilization.
Utilization is the standard-cell area of the routed design (fill and decap
excluded) over the core area less the macros and their keep-outs. The areas
behind the first outline are given below.

=============================================  ===============
Item                                           Area
=============================================  ===============
eleven 512x32 macros (416.64 x 191.34 um)      0.877 mm2
two 256x32 macros (416.64 x 118.78 um)         0.099 mm2
two 256x16 macros (236.80 x 118.78 um)         0.056 mm2
macros                                         1.032 mm2
macros with keep-outs                          1.331 mm2
synthesized cells (planning figure)            2.1 mm2
routed cells (tree, repair and hold cells +20%) 2.5 mm2
core at 62%                                    2.5 / 0.62 + 1.33 = 5.36 mm2
=============================================  ===============

A 3:2 rectangle of 5.3 mm2 gives the first outline of 2,820 by 1,880 um.
The outline is recomputed from the routed cell area of the first full pass and
fixed at RTL freeze.

7.2 Macro placement
-------------------

Channel 1 lies in the northern half and channel 0 in the southern half,
mirrored about the horizontal centre line, and data flows from west to east in
both. The five 512x32 history banks of a channel stand in a row along its outer
edge in data-flow order from the west (raw0, raw1, interp, equalized,
measure), pins facing the channel's logic: channel 1's row in R0, channel 0's
in MX. The tap stores and limit tables stand back to back on the centre line
under the equalizers and the measurement units, each facing its own channel.
The event log stands on the centre line at the east, beside the trigger unit
and the ``trig_*`` pins. Macros keep R0, MX, MY or R180 orientation.

Each macro has a keep-out of 30 um on its pin edge, which leaves room for the
read registers and the hold delay cells of its 80 signal pins, and 10 um on its
other edges. The channels between macros get soft placement blockages.

7.3 Pins
--------

======================  ===========  ===========================================
Interface               Edge         Placement
======================  ===========  ===========================================
clk, rst_n              west         lowest pins, within 300 um of the SW corner
sample inputs           west         centre, ch1 above ch0
trigger output          east         centre
AHB-Lite                north        east end
IJTAG                   south        east end
scan and test_mode      south        east end
======================  ===========  ===========================================

8. Clock tree
=============

clk enters at the southwest corner. A trunk of large buffers on Metal5 and
TopMetal1, under a double-width, double-spacing rule, carries it to a root at
the die centre, and an H-tree spreads it over the four quadrants. The unit clock
gates sit at the H-tree's branch points, and the branches below them are built
with large buffers on the upper metals like the trunk.

The insertion delay is at most 3.0 ns and the skew at most 0.6 ns at every
corner, measured over every clk sink, SRAM clock pins included. The trunk from
the corner to the centre is about 2,350 um of Manhattan length. With a large
buffer every 400 um at about 0.15 ns a stage and 0.6 ns for the H-tree,
the gate and the leaf level, the insertion delay is about 2.2 ns, which leaves
0.8 ns of margin. A tree buffered every 100 to 200 um would reach the far
corner in 2.8 to 4.0 ns, which is why the trunk uses large buffers on the upper
metals.

In shift mode the clk inputs of the test clock muxes are tapped from the tree
at the mean arrival of the clk registers, so that capture paths between the clk,
hclk and tck trees meet hold. hclk and tck have small trees of their own near
their pins.

9. Power
========

9.1 Power grid
--------------

Each rail has six taps on TopMetal1 at the die edge, three on the north edge
and three on the south edge, at x = W/6, W/2 and 5W/6. The VDD tap is centred
20 um west of each position and the VSS tap 20 um east of it. A wide TopMetal1
spine joins each north tap to the south tap below it. TopMetal1 stripes run
north to south and Metal5 stripes east to west over the whole core, Metal1
rails follow the rows, and Metal5 stripes cross the SRAMs' Metal4 supply pins.
TopMetal2 is left to the chip.

Static drop at 1.25 times full-load power must stay within 2% per rail. The
drop is linear in current, so the sign-off limit is 1.6% at full-load power,
with the taps as the only sources. At the planning estimate of 136 mW full load
(113 mA at 1.2 V) the grid is expected to drop about 0.7%.

9.2 Power management
--------------------

Full load is both channels tracking 256-QAM at full rate, adapting and writing
history. Idle is the clock running with no valid input, and its standard-cell
power must be at most 15% of full load, with no SRAM enabled. Partial load is
channel 0 tracking with adaptation frozen and channel 1 disarmed, and its power
must be at most 55% of full load. A disarmed channel's gates are all closed,
frozen adaptation keeps the update gate closed and holds the multiplier
operands, and missing samples close every gate of a channel but the input gate.

10. Test
========

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1), in 16 chains balanced
within 5%. Clock gates take scan_en on their test enable. In test mode, hclk and
tck are replaced by clk and the reset synchronizers are bypassed. Chains do not
cross between clock trees without a lockup latch (sg13g2_dllrq_1), and no chain
ends on a synchronizer's first stage. The scan outputs are gated by test_mode
and stay low in func and bist.

Memory BIST runs March C- at speed on each selected memory:
{up or down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up or down (r0)},
which is ten operations a word. Each wrapper compares its own read data and
keeps a sticky fail flag. Each channel is tested through its own segment of the
IJTAG network, and the event log through the shared segment.

11. Verification
================

The testbench is written from this specification and the interface
specification, and reads the vectors that ``model/gen_cases.py`` writes under
``tests/cases/``. It compares every event and the history memories with the
model. It prints ``FIGURE cycles_per_symbol`` in the workload run, measured on
the slower channel over the steady state after lock, with samples offered every
four cycles and no symbol-rate offset, and ``FIGURE trigger_latency_cycles``,
the longest latency seen, in every run that triggers.
