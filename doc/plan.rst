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
timing script applies. The level signs off the design of the latest release,
whose changes stand as patches to the release 1.0 sources (section 12).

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
Equalizer length ``EQ_TAPS``              even, 10 to 28 (10 built)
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

==========  ============================================  ========================
Reset       Behaviour                                     Minimum length
==========  ============================================  ========================
rst_n       Asserted asynchronously, released through     100 ns (13 clk, 5 hclk)
            ``u_rst_sync``. Clears the whole clk
            domain. Sample inputs are ignored, and the
            AHB slave answers ERROR until the hclk side
            has seen the reset end.
hresetn     Asserted asynchronously and released          400 ns (20 hclk, 50 clk)
            synchronously to hclk by the system, as
            AHB-Lite requires. Clears the AHB slave.
            A transfer in the first hclk cycle after
            release is accepted.
tap_rst_n   Asserted asynchronously, released through     150 ns (3 tck)
            ``u_tap_rst_sync``. Closes every SIB and
            clears the test data registers.
==========  ============================================  ========================

The rst_n length is set by the hclk side: the clk-domain reset state reaches
hclk through a two-stage synchronizer that hresetn does not clear, so rst_n
must stay low for three hclk periods (60 ns) plus the four clk cycles of its own
release, which gives 92 ns and is rounded up to 100 ns. The tck side needs no
share of it, because the MBIST status that it reads stays at its reset value
once the reset has ended.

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
test data registers. The mode bits are taken only after they have been seen low
since rst_n ended, as the start bit is, because update registers that power up
at 1 with tck stopped and tap_rst_n never asserted would otherwise switch every
SRAM to its BIST port. Functional operation therefore never depends on
tap_rst_n or on tck running, and case analysis is set on that flip-flop.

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
the newest sample of the window of the symbol's on-time interpolant.

The table gives the budget of each stage and the latency of the units as
built, which section 5 derives.

===================================================================  ======  ========
Stage                                                                Budget  Built
===================================================================  ======  ========
input port register                                                  1       1
interpolator (Farrow sums, three products with powers of mu, sum)    5       4 or 5
equalizer, newest product to output register                         6       6
derotator (two stages) and slicer                                    3       3
error power in parallel with the limit table read, compare           3       3
trigger qualification, channel merge, output register                3       3 or 4
margin                                                               3
total                                                                24      20 to 22
===================================================================  ======  ========

The interpolator row counts from the port register to ``int_valid`` and
includes the register of the spacing check. It takes 4 cycles when the
symbol's on-time interpolant is the first of its window and 5 when it is the
second. The trigger takes 4 cycles for a channel 1 event that meets a channel
0 event in the same cycle. The latency is the sum of the rows, 1 + 5 + 6 + 3 +
3 + 4 = 22 cycles at most, which is within the 24 of the budget.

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

A drain counter in ``u_config`` is loaded with 64 on every sample that
arrives while the channel is armed, and counts down. The channel is active while the counter is not
zero. The enables follow from it.

=================  ========================================================
Gate               Open when
=================  ========================================================
u_cg_input         armed, or active, or in the cycle of an arm rise
u_cg_timing        a sample arrives while armed, or active
u_cg_eq_filter     as u_cg_timing, or a tap save, restore or reset pending
u_cg_eq_update     as u_cg_timing with adaptation on, or a tap command
                   pending
u_cg_carrier       as u_cg_timing
u_cg_measure       as u_cg_timing, or in the cycle of an arm rise
u_cg_history       as u_cg_timing, or in the cycle of an arm rise or of a
                   history rearm
=================  ========================================================

The input, measurement and history units take the one-cycle arm-rise strobe,
and the history unit also the rearm strobe. Their gates open for the cycle of
that strobe, because on an idle channel they are closed and the strobe would
be lost.

The enables use the sample valid bit at the port, so the gates are open by the
cycle in which the registered sample reaches the next unit. The 64 cycles cover
the 24-cycle trigger path, the history writes and the delayed LMS error of the
last symbol. A disarm stops new samples at ``u_input`` and lets the pipeline
drain before the gates close, so no strobe is frozen high and no write request
is left pending. Each SRAM wrapper has its own gate, opened by a functional, a
host or a BIST access, so the host can read and write every memory of a
disarmed or idle channel. The MBIST controllers have their own gates, opened by
``bist_enable``.

4.6 Size
--------

The architecture estimated about 1,250 cells a tap and 105,000 cells for the
block at 24 taps. The first synthesis at slow_1p08V_125C, which runs/ records,
gave the counts below.

=========  ===========
EQ_TAPS    Cells
=========  ===========
24         224,474
16         172,157
10         135,820
=========  ===========

The equalizer alone takes about 2,830 cells a tap in each channel. Most of
them are in the 16 by 18 bit multiplier, because the library has no full-adder
cell, and the rest in the update adder and shifter. The timing recovery takes
about 13,100 cells a channel against 6,000 planned, and the carrier loop about
8,800 against 6,000. EQ_TAPS is therefore 10, the value of its range nearest
to 105,000 cells. The design stays about 29% above the planned size, and no
function is cut.

5. Arithmetic
=============

The reference model (``model/``) follows this section bit for bit.
All values are two's complement unless marked unsigned. A width is written s18
for a signed and u16 for an unsigned value. ``>>>`` is an arithmetic shift
right, which rounds toward minus infinity, satN clamps to the range of an
N-bit signed value, and clamp(x, a, b) limits x to the range a to b. Latencies
are in clk cycles.

5.1 Sample input and timing recovery
------------------------------------

The port registers of ``u_input`` capture the valid bit, the sample and the
arm bit in every cycle. A sample is taken when arm is set in the cycle in
which its valid bit is high at the pins. It is accepted when at least 4 cycles
have passed since the previous accepted sample, so valid in cycles c and c+4
is accepted and valid in c and c+3 is not. Otherwise it is dropped, the
overrun status is set, and the next accepted sample carries ``smp_overrun`` =
1. The spacing is counted from the last accepted sample, so a dropped sample
does not delay the next one.

``smp_index`` numbers the accepted samples from 0 after each arm rise and wraps
at 2^24. The arm rise clears the index, the spacing history, the input
stage's pending overrun flag and the overrun status. It does not restart the interpolator
window, the NCO or the loop filter. A sample at the pins in cycle c is on
``smp_valid`` in cycle c+2.

The window of an accepted sample x[n] is x0 = x[n-3], x1 = x[n-2], x2 = x[n-1]
and x3 = x[n], for I and Q alike. The interpolant lies between x1 (mu = 0) and
x2 (mu close to 1). It is the cubic convolution of Keys with a = -1/2, in
Farrow form with doubled coefficients.

::

  w0  = 2 * x1                                  (s17)
  w1  = x2 - x0                                 (s17)
  w2  = 2 * x0 - 5 * x1 + 4 * x2 - x3           (s20)
  w3  = -x0 + 3 * x1 - 3 * x2 + x3              (s19)
  mu  = frac[23:8]                              (u16, Q0.16)
  mu2 = (mu * mu) >> 16                         (u16, truncated)
  mu3 = (mu2 * mu) >> 16                        (u16, truncated)
  y   = sat16((w0 * 65536 + w1 * mu + w2 * mu2 + w3 * mu3 + 65536) >>> 17)

The three products are s33, s36 and s35 and the sum before the shift is s38,
so no intermediate value overflows for any 16-bit input.

The timing NCO holds the fraction frac (u24, 2^24 is one sample) of the next
interpolant. After each interpolant it steps by one sample less delta.

::

  acc  = frac + 2^24 - delta                    (u26)
  adv  = acc >> 24                              (0, 1 or 2)
  frac = acc mod 2^24

adv is the number of accepted samples before the next interpolant. A value of
0 gives a second interpolant in the same window, 1 the next window, and 2
skips one window. After reset frac is 0, and the first interpolant is computed
in the window of the fourth accepted sample and is on-time. Interpolants then
alternate between on-time and mid. The two interpolants of one window leave in
the order of their positions, one cycle apart.

Symbol n is stuffed when its on-time interpolant comes from the window after
the window of the on-time interpolant of symbol n-1. The two NCO steps between
them then add up to adv = 1. This is known when the mid interpolant between
them is computed, and that mid interpolant carries ``int_next_stuffed`` = 1.
``int_overrun`` on an on-time interpolant is 1 when an accepted sample since
the previous on-time interpolant, its own window's included, carried
``smp_overrun``. ``int_sample_index`` is the index of the newest sample of the
window.

The Gardner detector runs at each on-time interpolant n, with mid the mid
interpolant between the on-time interpolants n-1 and n. Both earlier values
are 0 after reset, so the detector output of symbol 0 is 0. A PI loop filter
follows, whose integrator is in units of 2^-8 of delta and is 0 after reset.

::

  ted    = mid_i * (on_i[n-1] - on_i[n]) + mid_q * (on_q[n-1] - on_q[n])   (s33)
  ted_s  = clamp(ted >>> 14, -131072, 131071)                              (s18)
  p      = (ted_s <<< 12) >>> kp                                           (s30)
  inc    = (ted_s <<< 20) >>> ki                                           (s38)
  integ  = clamp(integ - inc, -268435455, 268435455)                       (s29)
  out(n) = clamp((integ >>> 8) - p, -1048575, 1048575)                     (s21)

A late sampling instant gives a negative ted, and a positive delta moves the
next interpolant earlier, so the filter subtracts the detector output. kp and
ki are the fields of TIMING_GAIN, 0 to 15 with reset values 6 and 12, and each
step halves its gain. The hardware reads them when it filters a symbol's
detector output, five or six cycles after the ``smp_valid`` of the on-time
interpolant's window. A test that compares with the model therefore changes
them only after a pause of at least 16 cycles in the samples.

The NCO steps that follow the interpolants of symbol k use delta = out(k-2).
These are the step after its on-time interpolant and the step after the mid
interpolant that follows it. delta is 0 for symbols 0 and 1. The limit of
1048575 (1/16 sample) on delta keeps every step above 15/16 of a sample. The
on-time interpolant of symbol k+2 therefore lies at least three windows after
that of symbol k, out(k) is ready for it at every legal sample spacing, and no
window holds more than two interpolants.

The unit has six multipliers of one cycle each. For each of I and Q there is a
linear one (s17 by s17), a quadratic one (s20 by u16) and a cubic one (s19 by
u16). The linear multipliers also form the detector products, and the cubic
ones the powers of mu for the next window. A sample at the pins in cycle c
gives the first interpolant of its window on ``int_valid`` in cycle c+5 and the
second in cycle c+6.

The model gives the lock times and jitter below, from 20 starting phases at 0
and +-100 ppm with 40 dB SNR. Lock is the symbol after which the 16-symbol mean
of the timing error stays within 0.06 symbol. Jitter is the median over the
runs of the rms timing error of the last 800 symbols.

==========  =========================  =====================  =====================
Modulation  Lock at kp 6, ki 12        Jitter at kp 6, ki 12  Jitter at kp 7, ki 13
==========  =========================  =====================  =====================
QPSK        at most 287 symbols        0.008 symbol rms       0.005 symbol rms
16-QAM      at most 179 symbols        0.017 symbol rms       0.009 symbol rms
256-QAM     90% within 253 symbols     0.021 symbol rms       0.010 symbol rms
==========  =========================  =====================  =====================

At +-100 ppm the mean of delta over 1,000 symbols after lock is 1,670 to 1,870
in magnitude, against 1,678 exactly, and the loop does not slip.

5.2 Equalizer
-------------

The equalizer is a T/2-spaced complex LMS filter of EQ_TAPS taps with one real
16 by 18 bit multiplier a tap. In the eight cycles of a nominal symbol each
multiplier forms the four products of the filter and the four products of the
tap update. The update follows the delayed LMS rule with the error of the
symbol D = 3 symbols back.

Every interpolant, on-time and mid, shifts into the delay line
line[0 .. EQ_TAPS+6], with line[0] the newest and every entry 0 after reset.
After the on-time interpolant of symbol n has shifted in, line[k] is the data
vector x_n[k] of that symbol, and x_n[k] = x_(n-3)[k-6].

Tap k (k = 0 to EQ_TAPS-1) has a real part c_i[k] and an imaginary part
c_q[k], s24 each, with 1.0 = 2^22. The filter uses cf = c >>> 6 (s18, 1.0 =
2^16). After reset and after a tap reset every tap is 0 except c_i[centre] =
2^22, with centre = 2 * floor(EQ_TAPS / 4).

Symbol n is computed from x_n and the taps in force when its on-time
interpolant arrives. Each product (s34) and each sum (at most 39 bits) is
exact.

::

  s_i  = sum over k of (x_i[k] * cf_i[k] - x_q[k] * cf_q[k])
  s_q  = sum over k of (x_i[k] * cf_q[k] + x_q[k] * cf_i[k])
  eq_i = sat16((s_i + 32768) >>> 16)
  eq_q = sat16((s_q + 32768) >>> 16)

The update slot of symbol n belongs to the mid interpolant that follows it. It
uses the error e(n-3) of symbol n-3 and that symbol's data vector
x_(n-3)[k], which is line[k+7] once the mid interpolant has shifted in. The
products are s16 by s16, and each sum of two is exact (s33).

::

  c_i[k] = sat24(c_i[k] + ((e_i * x_i[k] + e_q * x_q[k]) >>> mu_shift))
  c_q[k] = sat24(c_q[k] + ((e_q * x_i[k] - e_i * x_q[k]) >>> mu_shift))

The errors of symbols before the first are 0. The slot of symbol n is skipped
when symbol n+1 is stuffed (``int_next_stuffed`` on that mid interpolant), when
adaptation is off (CONTROL[1] = 0), or when a tap store operation is busy. The
error of a skipped slot is dropped, so the error of symbol m is used at most
once, in the slot of symbol m+3. mu_shift is the EQ_STEP field, read when each
pair of products is summed.

A saved tap k is the word {c_i[k][23:8], c_q[k][23:8]} at tap store address
32 * set + k. A restore sets c_i[k] = word[31:16] <<< 8 and c_q[k] =
word[15:0] <<< 8, so a restored tap has its low 8 bits 0.

An on-time interpolant in cycle 0 starts the filter. In cycles 0 to 3 each
multiplier forms x_i cf_i, x_q cf_i, x_q cf_q and x_i cf_q, taking the new
interpolant straight from the input in cycle 0. The products are registered,
summed in groups of six in the next cycle, and the group sums are added in the
cycle after. The real sum is complete in cycle 4 and the imaginary sum, with
the rounding of both, in cycle 5. ``eq_valid`` is therefore high 6 cycles after
the on-time ``int_valid`` for every symbol, stuffed ones included.

An update slot takes four multiplier cycles in which no filter product runs.
The products x_i e_i and x_q e_q give the step of c_i, and x_i e_q and
x_q (-e_i) the step of c_q. The first product of each pair is held in a pair
register, and the tap part is new two cycles after the second product was
issued. A slot's products never depend on the taps, so its first product may
be issued before its mid interpolant arrives. When a mid interpolant skips the
slot in progress, the first product of the next slot is issued in the same
cycle, which makes room after a stuffed symbol whose on-time interpolant was
the second of its window. The errors wait in a four-entry queue that starts
with three zero errors, so its head always belongs to the current slot.

The tightest symbol patterns are listed below, with the on-time interpolant of
symbol n in cycle 0 and that of symbol n+1 in cycle N. The real taps are
needed in cycle N and the imaginary taps in cycle N+2.

======================================  ===  ===================  ============  ============
Pattern                                 N    Slot n products      c_i ready     c_q ready
======================================  ===  ===================  ============  ============
nominal, mid interpolant in cycle 4     8    4, 5, 6, 7           7             9
symbol n stuffed, second in its window  7    -1, 4, 5, 6          6             8
symbol n+1 stuffed                      4    none (skipped)       unchanged     unchanged
======================================  ===  ===================  ============  ============

The schedule holds for every stream that the timing recovery can produce. It
needs the conditions below.

* Interpolants alternate between on-time and mid, starting with on-time.
* Windows are at least 4 cycles apart, and the two interpolants of one window
  come one cycle apart.
* The mean of delta over four NCO steps stays below 2^22, which rules out two
  stuffed symbols in a row and three interpolants in one window. The timing
  recovery limits delta to 2^20 - 1.
* Exactly one error comes for each symbol, at most 9 cycles after its
  ``eq_valid``. The carrier loop takes 6. The bound is exact, because an error
  10 cycles late misses its slot when stuffed and plain symbols alternate at
  the shortest spacing.

Outside these conditions every symbol is still filtered on time. An on-time
interpolant that finds the previous slot unfinished drops the rest of that
slot, so its taps may have only their real parts updated.

A tap command is taken in the first cycle t in which the request is high, no
operation is busy, the request has not been taken before, and no kept slot
still has tap writes to make (at most four cycles, and none while adaptation
is off). A new command needs the request to fall first. The operations run as follows, with N = EQ_TAPS.

=========  ==================================================  ===================
Operation  Tap store accesses                                  Busy
=========  ==================================================  ===================
save       writes of taps 0 to N-1 in cycles t+2 to t+N+1      t+1 to t+N+2
restore    reads in cycles t+2 to t+N+1, tap k set in t+4+k    t+1 to t+N+3
reset      none, all taps set in cycle t+1                     t+1 to t+2
=========  ==================================================  ===================

A mid interpolant that arrives while an operation is busy skips its slot. A
symbol filtered during a restore sees a mix of old and new taps, which the
model does not follow.

``u_cg_eq_update`` clocks only the tap and pair registers. The update
sequencer and the error queue run on the filter clock, so a slot skipped while
adaptation is off still drops its error, and the taps resume from the right
error when adaptation returns. With adaptation off no update product is issued
and neither multiplier input changes between filter products.

A slot is in progress once it has issued a product or its mid interpolant has
kept it. A slot in progress when adaptation is turned off stops where it is.
A kept slot then ends at once and drops its error, as a skipped slot does, so
neither the next on-time interpolant nor a tap command waits for it. A slot
in progress when adaptation is turned on is skipped. A slot not yet in
progress follows CONTROL[1] from the next filter cycle, so the first slot of
a stream runs in full when adaptation was turned on while the channel had no
input. The model follows a change of CONTROL[1] only when it is made while
the channel has no input.

5.3 Carrier loop
----------------

The carrier loop derotates each equalized symbol y by the phase of its NCO,
decides the nearest constellation point, and closes a decision-directed phase
loop with a PI filter. The phase theta is u16, with 2^16 equal to one cycle.
The sine and cosine table holds 1024 entries of s16 and is indexed by
theta[15:6].

::

  cos_t[k] = round(32767 * cos(2 * pi * k / 1024))
  sin_t[k] = round(32767 * sin(2 * pi * k / 1024))

The rounding is that of Python's round() on the float. ``model/gen_sincos.py``
generates ``rtl/kb_sincos_table.sv``, which stores the 257 entries of the first
quadrant of the sine and folds the other quadrants from them. The generator
checks the folded values against all 1024 entries.

Symbol n is derotated by the phase theta(n-2), with c = cos_t[theta(n-2)[15:6]]
and s = sin_t[theta(n-2)[15:6]].

::

  z_i = sat16((y_i * c + y_q * s + 16384) >>> 15)
  z_q = sat16((y_q * c - y_i * s + 16384) >>> 15)

The modulation (CONTROL[3:2]) sets the number of levels on each axis, M = 2^m.

============  ==========  ===  ===  ===================
CONTROL[3:2]  Modulation  m    M    Decision levels
============  ==========  ===  ===  ===================
0             QPSK        1    2    +-8192
1             16-QAM      2    4    +-4096, +-12288
2             64-QAM      3    8    +-2048 to +-14336
3             256-QAM     4    16   +-1024 to +-15360
============  ==========  ===  ===  ===================

Each axis is sliced alike. The point index is sym_point = {idx_q[3:0],
idx_i[3:0]}. For every z the distance \|z - d\| on each axis is at most 24576,
which the QPSK corner (z = -32768, d = -8192) reaches.

::

  idx = clamp((z + 16384) >>> (15 - m), 0, M - 1)
  d   = (2 * idx + 1 - M) * 2^(14 - m)

The phase detector is the imaginary part of z times the conjugate of d. The
integrator I is s24 in units of 2^-8 phase steps a symbol, saturates, and is 0
after reset, as is theta. The proportional term P needs only its low 24 bits,
and f(n) is the low 16 bits of the shifted sum.

::

  pd(n)    = z_q * d_i - z_i * d_q                         (s32)
  P(n)     = pd(n) >>> (kp + 4)
  I(n)     = sat24(I(n-1) + (pd(n) >>> (ki + 4)))
  f(n)     = ((P(n) + I(n)) >>> 8) mod 2^16
  theta(n) = (theta(n-1) + f(n)) mod 2^16

kp and ki are the fields of CARRIER_GAIN, shift counts with reset values 6 and
12. theta(n) enters a two-entry phase queue, which holds theta = 0 twice after
reset (c = 32767, s = 0). Each symbol takes the oldest entry, so symbol n is
derotated by the phase of symbol n-2 at every symbol spacing. The queue, the
integrator and theta are cleared by reset only, not by arming.

For a phase error phi in radians, pd is about E|d|^2 phi, so the gains in
radians per radian and symbol are Gp = E|d|^2 2 pi / 2^(kp+28) and Gi = E|d|^2
2 pi / 2^(ki+28). The mean decision power E|d|^2 is close to 1.7 * 10^8 for
every modulation, as listed below.

==========  ============  ===============  ===============
Modulation  E|d|^2        Gp at kp = 6     Gi at ki = 12
==========  ============  ===============  ===============
QPSK        1.342 * 10^8  0.049            0.00077
16-QAM      1.678 * 10^8  0.061            0.00096
64-QAM      1.762 * 10^8  0.064            0.00101
256-QAM     1.782 * 10^8  0.065            0.00102
==========  ============  ===============  ===============

With the reset gains the loop has a natural frequency of about 0.032 radians a
symbol and a damping factor of about 1.0. For 256-QAM with a carrier offset of
1e-4 cycles a symbol and a start 2 degrees off, the model settles the
integrator in a median of 149 symbols at 30 dB SNR (worst 195 of 20 runs) and
holds a residual phase error of 0.35 degree rms, with no decision errors beyond
those of the noise.

The error returned to the equalizer is d - z rotated back by the phase that
derotated the symbol. Its saturation never acts, because \|d - z\| is at most
24576 on each axis.

::

  e_i = sat16(((d_i - z_i) * c - (d_q - z_q) * s + 16384) >>> 15)
  e_q = sat16(((d_q - z_q) * c + (d_i - z_i) * s + 16384) >>> 15)

One complex multiplier makes two passes a symbol. The derotation pass starts
in the cycle of ``eq_valid`` and the error pass three cycles later, with the
sine negated. Each real product is split on the cosine or sine into a signed
high byte and an unsigned low byte, whose products are registered and summed
in the next cycle. The slicer works on the unrounded sum as clamp((sum + 2^14
+ 2^29) >>> (30 - m), 0, M - 1), which equals the formula above for every sum.
The cycles below count from the ``eq_valid`` of symbol n.

=====  =========================================  =================================
Cycle  Step                                       Registers loaded at the end
=====  =========================================  =================================
0      derotator partial products                 rotator stage 1
1      derotator sums                             rotator stage 2
2      rounding, saturation and slicer            ``sym_*``, ``dec_*``
3      detector products, error partial products  detector stage 1, rotator stage 1
4      gain shifts, error sums                    detector stage 2, rotator stage 2
5      loop filter, error rounding                integrator and f, ``err_*``
6      NCO accumulate                             theta
7      quarter-wave table lookup                  table stage 1
8      quadrant folding                           table output
9      queue write                                queue head or tail
=====  =========================================  =================================

``sym_valid`` follows ``eq_valid`` by 3 cycles and ``err_valid`` by 6, and the
phase is in the queue 10 cycles after ``eq_valid``. The loop therefore takes 10
of the 11 cycles of its budget. The phase of symbol n reaches symbol n+2 when
``eq_valid`` of n+2 comes at least 10 cycles after that of n, and two strobes
must be at least 4 cycles apart so that the two passes never meet. The channel
gives at least 12 and 4 cycles. The modulation is sampled in cycle 2 of each
symbol and the gains in cycle 4, so a register write between symbols takes
effect from the next symbol on.

5.4 Measurement
---------------

The error power is the squared distance between the derotated symbol z and
its decision d, scaled to 16 bits.

::

  err   = (z_i - d_i)^2 + (z_q - d_q)^2           (u32)
  err16 = min(err >> 10, 65535)

The limit table entry L of the symbol's point (address sym_point) gives limit
= L[11:0] and region = L[15:12]. The cause byte has the bits below, and bits 6
and 7 are always 0.

===  =========  ===============================================================
Bit  Name       Condition
===  =========  ===============================================================
0    EVM_POINT  err16 > limit * 16
1    EVM_AVG    avg' > AVG_LIMIT
2    REGION     REGION_MASK[region] = 1
3    MAGNITUDE  \|z_i\| > MAG_LIMIT or \|z_q\| > MAG_LIMIT, with \|-32768\| = 32768
4    BURST      the run of EVM_POINT symbols reaches BURST_LENGTH
5    OVERRUN    the symbol's on-time interpolant carries ``int_overrun``
===  =========  ===============================================================

The running average avg is u16 and 0 after reset. Every symbol updates it
before the compare, and the result stays within 0 to 65535.

::

  avg' = avg + ((err16 - avg) >>> 4)

The run counter is u8 and 0 after reset. A symbol with EVM_POINT adds one, up
to 255, and any other symbol clears it. BURST is set on the symbol whose
EVM_POINT brings the count from BURST_LENGTH - 1 to BURST_LENGTH, so a run
sets it once. A run longer than 255 symbols holds the count at 255 and sets it
no more, and BURST_LENGTH = 0 disables BURST. The average and the run counter
are kept across arming.

``meas_index`` counts the symbols since the last arm rise from 0 and wraps at
2^32. A symbol whose ``sym_valid`` comes in the cycle of the arm rise gets
index 0. The measurement word is {err16[15:0], sym_point[7:0], region[3:0],
cause[3:0]}.

The unit takes 3 cycles from ``sym_valid`` to ``meas_valid``. In cycle 0 it
forms the distances, their magnitudes and MAGNITUDE, and drives the limit
table's enable and address straight from the carrier loop's output flops. In
cycle 1 it squares and sums while the table is read, and in cycle 2 it updates
the average and the run counter and compares, with the entry from the table's
read register. MAG_LIMIT is sampled in cycle 0 and the other limits in cycle 2.
Symbols must be at least 4 cycles apart.

5.5 Trigger and event log
-------------------------

Each channel's cause byte is qualified as q = cause AND TRIGGER_MASK. An event
is raised when q is not zero and the channel is armed (CONTROL[0] = 1) in the
cycle of ``meas_valid``. The event is {channel, q[7:0], meas_index[31:0]}, 41
bits. The channel's ``event_hold`` must also be low in that cycle (section
12.1).

The trigger unit has three registered stages. The qualification register holds
each channel's event in the cycle after ``meas_valid``. A two-entry merge queue
follows, and its head leaves in every cycle for the output register that
drives ``trig_valid`` and ``trig_event``. Events enter the queue behind the
events already in it, channel 0 ahead of channel 1 when both come in one
cycle. An event therefore leaves 3 cycles after its ``meas_valid``, and a
channel 1 event raised in the same cycle as a channel 0 event 4 cycles after.
The queue never holds more than two events, because each channel's symbols are
at least 4 cycles apart. The head of the queue is also given to its channel's
history unit with the event's symbol index, one cycle before it reaches the
output port.

Every event that leaves on ``trig_event`` enters a two-entry log queue, and
the log writer takes two cycles an event. Event number e, counted from rst_n,
writes its symbol index to word 2 (e mod 256) of the event log and {23'b0,
channel, q[7:0]} to word 2 (e mod 256) + 1. The first word is written in the
second cycle after ``trig_valid`` and the second word in the cycle after,
or two cycles later each when an earlier event is still being written. The
event count, of which the log pointer is the low 8 bits, advances as the
second word is written. Functional writes of the log have priority over host
accesses.

5.6 History
-----------

With history enabled (CONTROL[4] = 1) each channel records its samples and
symbols in five banks of 512 words. Accepted sample k (``smp_index``) goes to
raw0 when k is even and to raw1 when k is odd, at address (k >> 1) mod 512.
Symbol n, counted from the arm rise, goes to address n mod 512 of sym_interp
(its on-time interpolant), sym_equalized (the derotated z) and sym_measure
(the measurement word). Each bank numbers the symbols by its own strobe, the
on-time interpolants, ``sym_valid`` and ``meas_index`` in turn. {I, Q} words
hold I in bits [31:16] and Q in bits [15:0]. With history disabled no bank is
written.

The first event of the channel that comes while freeze is enabled (CONTROL[5]
= 1), counted from reset or the last rearm, triggers the freeze. It sets the
last recorded symbol F = (n + max(HISTORY[8:0], 4)) mod 2^32, where n is the
event's symbol index, and later events leave F as it is. The symbol banks then take symbols up to F
(unsigned compare) and no later one. When the on-time interpolant of symbol F
is produced, with S the newest sample of its window, the raw banks take
samples up to S+1 and no later one. The channel reads frozen (STATUS[0]) once
the measurement of symbol F, or of a later symbol, has arrived.

An arm rise while the freeze is triggered holds the history as it stands and
makes it read frozen, because the symbol numbers restart there. A rearm
(HISTORY[16]) clears the trigger, the hold and the raw limit, and recording
goes on from the next sample and symbol. A rearm in the same cycle as an event
wins, and that event does not trigger the freeze. With history disabled the
freeze still follows the events.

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

rst_n is asynchronous and can fall just before an edge at which a macro
writes. The registers that drive a macro's address and data pins have no
reset, and the choice between the functional and the host port is made by a
copy of the functional enable that has no reset either (``fn_sel`` beside
``fn_en``). A reset can therefore only lower the enables of the access under
way, so a write in flight is made at its own word with its own data or not
made, and no other word changes. The host port's busy flag has no reset for
the same reason, since a busy flag that fell first would issue a finished
host access again. These registers settle in the first clk edges of the
reset, because every clock gate is open then. ``make memory-pins`` checks the
synthesized and final netlists for the rule: every address and data pin of
every macro, BIST pins included, traces back only to registers without reset
and to constants.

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

================================================  ============================
Item                                              Area
================================================  ============================
eleven 512x32 macros (416.64 x 191.34 um)         0.877 mm2
two 256x32 macros (416.64 x 118.78 um)            0.099 mm2
two 256x16 macros (236.80 x 118.78 um)            0.056 mm2
macros                                            1.032 mm2
macros with keep-outs                             1.331 mm2
synthesized cells (planning figure)               2.1 mm2
routed cells (tree, repair and hold cells +20%)   2.5 mm2
core at 62%                                       2.5 / 0.62 + 1.33 = 5.36 mm2
================================================  ============================

A 3:2 rectangle of 5.3 mm2 gives the first outline of 2,820 by 1,880 um.
The outline is recomputed from the routed cell area of the first full pass and
fixed at RTL freeze.

The first full pass at EQ_TAPS = 10 routed 148,792 standard cells of
2.236 mm2 (fill excluded), which is 58.5% of the 3.823 mm2 that the first
outline leaves free of macros and keep-outs (``scripts/check_floorplan.py`` on
the final DEF). The outline at RTL freeze is derived from that area below.

================================================  ============================
Item                                              Area
================================================  ============================
routed standard cells                             2.236 mm2
free core at 62%                                  2.236 / 0.62 = 3.606 mm2
macros with keep-outs inside the core             1.283 mm2
core                                              4.889 mm2
core margin                                       20.16 um on each side
================================================  ============================

A 3:2 die whose core, 20.16 um inside it, holds 4.889 mm2 is 2,758 by
1,839 um. The outline is fixed at 2,760 by 1,840 um (5.08 mm2), where the
routed cells of the first pass stand at 61.9%. The strip east of the event
log for the trigger's output registers is 80 um wide at this outline, which
keeps 69.8 um between the limit tables and the event log.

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

Global placement holds each channel's cells to its half of the die, west of
the event log, and each SRAM wrapper's registers to a band in front of the
macro's pins. The regions are lifted once the cells are placed, so that the
cells of repair and of the clock tree stand beside their nets. Kept closed,
they pushed those cells into the free east strip, up to 2 mm from their
loads, and global routing overflowed.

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

7.4 Spare cells
---------------

Spare cells let a late fix be made in the metal layers alone. They make up
about 1% of the design's cells, in groups of two rows that each hold the
cells below. A group's gates cover the usual small fixes (an inverted or
gated enable, a swapped select, a retimed bit), and its flip-flops are scan
flip-flops, so that an added register can join a chain.

==================  =====  =============================================
Cell                Count  Use
==================  =====  =============================================
sg13g2_inv_2        4      inversion, buffering
sg13g2_nand2_2      4      gating, and with the inverters AND and OR
sg13g2_nor2_2       4      gating, and with the inverters AND and OR
sg13g2_mux2_2       2      selection
sg13g2_sdfrbpq_1    2      added register, with scan and reset
sg13g2_tielo        6      input tie-off, at most eight inputs each
==================  =====  =============================================

The count of groups is 1% of the synthesized cells over the 22 cells of a
group, 61 groups at 133,875 cells. The groups stand on a square lattice whose
pitch spreads that count over the free core (3.0 mm2 outside the macros,
keep-outs, SRAM port bands and channel blockages), 222 um, so that a fix
anywhere in the core is within about 160 um of a group. The lattice is
symmetric about the centre line, as the channels are. A lattice point that
falls on a macro or blockage moves its group along the row, then two rows up
or down, so the lattice holds 68 groups (1,496 cells): 27 in each channel's
region, where they join the channel's placement group, and 14 among the
shared units.

Every input is tied low, the flip-flops' clock, reset, scan enable and scan
data included, and every output is left open. The spares are placed by their
own stage after the floorplan and fixed there. Gates and tie cells are kept
from repair. The flip-flops are left free, since the clock tree builder stops
on a register that is kept from repair, and they are left off the scan
chains.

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
so that the middle of the hclk and tck registers' arrivals meets the middle of
the clk registers', so that capture paths between the clk, hclk and tck trees
meet hold. The falling-edge tck registers count with their arrival less half a
period, since the skew limit holds them too. hclk and tck have small trees of
their own, each from its test clock mux, which stands at the median position
of its registers.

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
The core's Metal5 stripes lie between two rails, so that every rail has a
stacked via to each TopMetal1 stripe and spine that crosses it. Rows end 10 um
short of each macro. TopMetal2 is left to the chip.

Static drop at 1.25 times full-load power must stay within 2% per rail. The
drop is linear in current, so the sign-off limit is 1.6% at full-load power,
with the taps as the only sources. At the planning estimate of 136 mW full load
(113 mA at 1.2 V) the grid is expected to drop about 0.7%.

9.2 Power management
--------------------

Full load is both channels tracking 256-QAM at full rate, adapting and writing
history. Idle is the clock running with no valid input. Partial load is
channel 0 tracking with adaptation frozen and channel 1 disarmed. Each load is
a run of the sign-off power check on the final layout with the testbench's
activity, and both budgets are set on standard-cell power, which is the total
of that check less its macro power. The idle ratio is the standard-cell power
of the idle run over that of the full-load run, and it must be at most 15%. The
partial-load ratio is formed in the same way from the partial run, and it must
be at most 55%. No SRAM may be enabled in idle. The enables are counted from
each SRAM's internal power in the idle run, and an SRAM counts as enabled when
that is above 1 uW, because a macro whose clock gate stays closed has leakage
alone. A disarmed channel's gates are all closed,
frozen adaptation keeps the update gate closed and holds the multiplier
operands, and missing samples close every gate of a channel but the input gate.

10. Test
========

Every flip-flop is a scan flip-flop (sg13g2_sdfrbpq_1, or its larger drive
where timing repair sized it up), in 16 chains balanced within 5%. Clock gates
take scan_en on their test enable. In test mode, hclk and tck are replaced by
clk and the reset synchronizers are bypassed. Chains do not cross between clock
trees without a lockup latch (sg13g2_dllrq_1), and no chain ends on a
synchronizer's first stage. Each chain starts at a gate that passes scan_in
only in test mode (``g_scan_in[i].u_scan_in_gate``), and the scan outputs are
gated the same way, so the scan ports reach no register in func and bist.

The IJTAG update registers capture on the falling edge of tck, which is clk in
test mode. scan_en is budgeted against the rising edge, half a shift period
before they capture, so they take it from a rising-edge register
(``scan_en_retimed``) through a test-mode gate (``u_scan_en_fall_gate``)
instead of from the port. In each shift cycle that register holds the value
that the rising-edge registers sampled at the cycle's rising edge, so both
kinds shift and capture in the same cycles. It steers the chains and is on
none. For the same reason no chain starts on a falling-edge register: a
rising-edge tck register leads them.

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

12. Releases
============

Release 1.0 (commit ed052bc) is the design of the sections above. Release
1.1 added single acquisition as a metal-only change of release 1.0 on its
spare cells, and release 1.2 mends three faults of release 1.1 in a new
layout. The RTL and testbench of release 1.0 stay as released. Each later
change stands as patches in ``eco/``, which make applies in order to a copy
under ``build/src`` (``flow/source.mk``), and ``design.json`` names that copy.
Level ``kingbird`` signs off the patched design with the locked limits.

12.1 Single acquisition
-----------------------

In single acquisition a channel raises one event and then holds back every
later one until the host rearms it (interface specification, section 3.4).
The logic is listed below.

==============  ========================  ===============================================
Signal          Unit                      Function
==============  ========================  ===============================================
``cfg_single``  u_chN/u_config            CONTROL[6], loaded by every CONTROL write,
                                          reset 0
``fired``       u_chN/u_config            STATUS[4], set by the channel's
                                          ``hist_event`` while ``cfg_single`` is 1,
                                          cleared by ``arm_rise`` and ``hist_rearm``,
                                          which win, reset 0
``event_hold``  u_chN/u_config to         ``cfg_single`` AND ``fired``, which clears the
                u_trigger                 channel's ``qual_valid`` input
read data       u_chN/u_config            CONTROL[6] and STATUS[4] into the read value
==============  ========================  ===============================================

Fired is set by the history event at the head of the merge queue, in the same
cycle and with the same priority as the freeze (section 5.6). A fired bit set
at the qualifier would let a rearm between an event's qualification and its
queue head clear it, and the next symbol would then raise a second event while
the history kept the first one's window. The history event comes two or three
cycles after ``meas_valid`` (section 5.5), and a channel's next ``meas_valid``
comes at least four cycles after it, so ``event_hold`` already shows the event
when the next symbol is qualified. The set term reads a copy of the queue
head's valid bit (``head_valid_copy``), loaded from the same next state.

Release 1.1 mapped this logic by hand onto 46 spare cells of the release 1.0
database and routed its 107 nets on Metal2 to Metal4 with every other net
held, so that the base masks stayed valid. It was signed off as level
``kingbird_eco1``. That ECO stage (``flow/eco.mk``, ``flow/7_*.tcl``) and its
configuration stay in the tree as the record of release 1.1 and run at commit
55abab2 (run records, section 9). Release 1.2 no longer needs it.

12.2 Release 1.2
----------------

Release 1.2 mends the equalizer's adaptation control (section 5.2: the
enable of a slot not yet in progress follows CONTROL[1], and a kept slot ends
at once when adaptation goes off) and makes every SRAM write safe against
rst_n (section 6). The ID reads 0x4B42_0102. The new registers without reset
change cell types and placement, which a metal-only change can't do, so the
patched design is synthesized and laid out anew with the flow of release
1.0: same outline, pins, macro placement, power grid and spare cell groups.
