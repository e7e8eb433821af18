=====================================
Kingbird-MQT interface specification
=====================================

1. Overview
===========

Kingbird-MQT is seen by the chip through five interfaces: two sample inputs,
the trigger output, an AHB-Lite slave, an IEEE 1687 network behind the chip's
TAP, and the scan ports. This document gives everything that is visible at
those ports, fully enough to verify the block from it and the design
specification's arithmetic.

The document covers releases 1.0 to 1.2. Release 1.1 adds single
acquisition (section 3.4), with CONTROL[6], STATUS[4] and a new ID value, and
changes nothing else. Every field, rule and table row that belongs to release
1.1 and later alone is marked "release 1.1". In release 1.0 those fields read
0 and ignore writes. Release 1.2 changes only the ID value, and behaviour that
release 1.1 did not meet: a change of CONTROL[1] (section 3.2) and a memory
write at rst_n (section 9).

2. Ports
========

2.1 Clock and reset
-------------------

=============  =====  ========  =====================================================
Port           Dir    Width     Description
=============  =====  ========  =====================================================
clk            in     1         main clock, 125 MHz (40 ns in shift)
rst_n          in     1         clk-domain reset, active low, asynchronous assertion
hclk           in     1         AHB clock, 50 MHz, asynchronous to clk
hresetn        in     1         AHB reset, active low, released synchronously to hclk
tck            in     1         test clock, 20 MHz, asynchronous to clk
tap_rst_n      in     1         test reset, active low, asynchronous assertion
=============  =====  ========  =====================================================

2.2 Sample inputs
-----------------

Each channel has its own sample port, sampled on the rising edge of clk.

=============  =====  ========  =====================================================
Port           Dir    Width     Description
=============  =====  ========  =====================================================
chN_in_valid   in     1         one sample this cycle
chN_in_i       in     16        in-phase sample, two's complement
chN_in_q       in     16        quadrature sample, two's complement
=============  =====  ========  =====================================================

The source offers at most one sample every four cycles (valid in cycles c and
c+4 is legal). A sample that arrives fewer than four cycles after the previous
accepted sample is dropped and the channel's overrun status bit is set. The
first symbol whose on-time interpolant comes in the window of the next
accepted sample, or in a later window, carries the OVERRUN cause. Samples are
ignored while the channel is disarmed and during rst_n.

2.3 Trigger output
------------------

=============  =====  ========  =====================================================
Port           Dir    Width     Description
=============  =====  ========  =====================================================
trig_valid     out    1         one event this cycle, registered
trig_event     out    41        the event, valid with trig_valid
=============  =====  ========  =====================================================

The output has no backpressure. The event format is given in section 4.

2.4 AHB-Lite
------------

The slave follows AHB-Lite with 32-bit data. Its ports are hsel, haddr[15:0],
htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hmastlock, hready
and hwdata[31:0] (inputs), and hrdata[31:0], hreadyout and hresp (outputs), all
on hclk. Section 5 gives the registers, section 6 the memory map and section
7 the transfer rules.

2.5 IJTAG and scan
------------------

=============  =====  ========  =====================================================
Port           Dir    Width     Description
=============  =====  ========  =====================================================
ijtag_sel      in     1         network selected by the TAP's instruction
ijtag_ce       in     1         capture enable (rising tck)
ijtag_se       in     1         shift enable (rising tck)
ijtag_ue       in     1         update enable (falling tck)
ijtag_si       in     1         scan data in
ijtag_so       out    1         scan data out, low in test mode
test_mode      in     1         scan test mode; 0 in operation
scan_en        in     1         scan shift enable
scan_in        in     16        scan chain inputs
scan_out       out    16        scan chain outputs, low unless test_mode
=============  =====  ========  =====================================================

3. Operation
============

3.1 Arming
----------

After rst_n every register holds its reset value and both channels are
disarmed. The memories keep their contents through every reset, and their
contents after power-up are not defined. A channel is prepared while it is
disarmed. The host writes its limit table, its gain, limit and mask registers
and, when wanted, a tap set into the tap store followed by a restore. It then
writes CONTROL with arm set.

A write of CONTROL that changes arm from 0 to 1 is an arm rise. Its effect on
the channel's state is listed below.

====================================================  ============================================
State                                                 At the arm rise
====================================================  ============================================
sample numbers and SAMPLE_COUNT                       cleared
symbol indices and SYMBOL_COUNT                       cleared
STATUS[1] overrun and the spacing history             cleared
an overrun already carried into the timing recovery   kept, so the first symbol after the arm rise
                                                      may carry OVERRUN
interpolator window, timing NCO, loop filter          kept
equalizer taps and delay line                         kept
carrier phase, integrator and phase queue             kept
running EVM average and burst run counter             kept
history banks, event log and EVENT_COUNT              kept
a history freeze that is filling                      held (section 8.1)
STATUS[4] fired (release 1.1)                         cleared
====================================================  ============================================

While the channel is armed, each valid sample at the port is taken, checked
for its spacing (section 2.2) and processed. The first symbol measured after
the arm rise has index 0. An event is raised only for a symbol whose
measurement comes while the channel is armed.

A write of CONTROL with arm clear disarms the channel. Samples at the port are
then ignored. Symbols already in the pipeline are completed, measured, counted
in SYMBOL_COUNT and written to the history, but raise no event. To keep every
event of the samples given, the host disarms no earlier than 24 cycles after
the last sample. A channel is re-armed only once STATUS[3] reads 0, so that no
symbol of the previous arming is numbered in the new one.

3.2 Processing and adaptation
-----------------------------

Each channel recovers the symbol timing, equalizes, tracks the carrier,
decides each symbol and measures its error with the arithmetic of the
Kingbird-MQT design specification, section 5, which the reference model
follows bit for bit. Each accepted sample completes a window of the four
newest samples, from which the timing recovery computes no, one or two
interpolants. The interpolants alternate between on-time, each of which gives
one symbol, and mid. The registers that steer the processing are read at
fixed points of each symbol. A register written while the channel is idle
(STATUS[3] = 0) applies to the whole of the next stream, and the model follows
it. Written while samples arrive, the registers below take effect as listed.

=================================  ==============================================
Register                           Takes effect
=================================  ==============================================
CONTROL[3:2], CARRIER_GAIN         from the next symbol, when written between two
                                   symbols
AVG_LIMIT to TRIGGER_MASK          from the next symbol, when written between two
                                   symbols
TIMING_GAIN                        after a pause of at least 16 cycles in the
                                   samples
CONTROL[1], EQ_STEP                only while the channel is idle, for a result
                                   that the model follows
=================================  ==============================================

With adaptation on (CONTROL[1] = 1) the equalizer updates its taps once a
symbol with the LMS rule and the step 2^-EQ_STEP. The update of a symbol is
skipped when the next symbol is stuffed and while a tap command runs. With
adaptation off the taps hold.

3.3 History and freeze
----------------------

With history enabled (CONTROL[4] = 1) each channel records its accepted
samples and its symbols in five banks of 512 words. Sample k, counted from the
arm rise, goes to raw0 when k is even and to raw1 when k is odd, at word
(k >> 1) mod 512. Symbol n, counted from the arm rise, goes to word n mod 512
of sym_interp, sym_equalized and sym_measure. Section 6.2 gives the word
formats. With history disabled no bank is written.

With CONTROL[5] set, the first event of a channel freezes its history. The
event's symbol index n sets the last recorded symbol F = (n + max(HISTORY[8:0],
4)) mod 2^32. The symbol banks then take symbols up to F and no later one.
With S the newest sample of symbol F's window, the raw banks take samples up
to S+1 and no later one. STATUS[0] reads 1 once the measurement word of
symbol F is written, and from then on no bank is written, except that a
sample S+1 that arrives after this is still written to its raw bank. Later
events leave the freeze as it is. A rearm (HISTORY[16]) clears the freeze, and recording
goes on from the next sample and symbol. An event that comes while CONTROL[5]
is clear does not freeze the history. With CONTROL[4] clear no bank is
written, while the freeze itself still follows the events.

3.4 Single acquisition (release 1.1)
------------------------------------

In single acquisition a channel raises one event and then holds back every
later one until the host rearms it, so that the history of the first event is
not overwritten by the next. Single acquisition is on while CONTROL[6]
(single) is 1. A single capture runs as follows:

1. With the channel disarmed, the host writes CONTROL with arm, history
   enable, freeze and single set.
2. The first event leaves on trig_event, is logged, freezes the history and
   sets STATUS[4] (fired).
3. The channel raises no further event. The host waits for STATUS[0], reads
   the history banks and writes HISTORY with rearm set, which clears the
   freeze and fired and opens the channel for its next event.

Each event has a history event, the cycle in which the event stands at the
head of the merge queue that orders the two channels' events (section 4.3).
This is the cycle before trig_valid shows the event, and the freeze of section
3.3 is set in it. While single is 1, the history event of the channel's event
sets fired, whether CONTROL[5] is set or not. A rearm or an arm rise clears
fired. When either comes in the cycle of a history event it wins and fired
stays 0, just as a rearm wins over the freeze.

While single and fired are both 1 the channel raises no event. Its symbols are
still processed, measured, counted in SYMBOL_COUNT and recorded as section 3.3
allows, but none leaves on trig_event, none is logged, and the history is not
frozen again. A channel's symbols reach the qualifier at least four cycles
apart, and an event's history event comes two or three cycles after its own
symbol, so fired already holds the history event of each event when the
channel's next symbol is qualified. A single channel therefore raises at most
one event after each rearm or arm rise. Events that were qualified before
fired was set, or before single was written 1, leave and are logged as in
release 1.0.

An arm rise clears fired but, as in release 1.0, clears no freeze, and it
holds a freeze that is filling. After an arm rise with the history frozen, the
next event sets fired without freezing the history again. A rearm clears both.

Fired keeps its value when single is written 0, and then has no effect. A write
of single 1 while fired is 1 holds the channel from the cycle after the
write. With single at 0 the channel behaves exactly as in release 1.0,
whatever fired holds. Section 8.1 gives the outcome where a rearm, an arm rise
or a write of single meets an event between the qualifier and its history
event.

3.5 Tap store commands
----------------------

The tap store holds eight tap sets. Set s occupies words 32 s to 32 s +
EQ_TAPS - 1, and the other words of the store are free for the host. A write
of TAP_COMMAND with go set starts one operation on the channel's equalizer,
with s = TAP_COMMAND[2:0].

=========  ====================================================================
Operation  Effect
=========  ====================================================================
0 save     writes tap k of the equalizer to word 32 s + k, for every tap
1 restore  loads every tap k from word 32 s + k
2 reset    sets the initial taps, 1.0 at tap 2 floor(EQ_TAPS / 4) and 0
           elsewhere, as after rst_n
3          none, the fields are loaded and nothing starts
=========  ====================================================================

TAP_COMMAND[16] (and STATUS[2]) reads 1 from the cycle after the write until
the operation has ended, at most EQ_TAPS + 8 clk cycles later. The host polls
it before the next command. A command works on an armed, disarmed or idle
channel, because a pending command opens the equalizer's clocks.

A tap operation is defined, and followed by the model, when the channel has no
input while it runs, either disarmed and idle or armed without samples. A save
is also defined with input while adaptation is off. A symbol filtered during a
restore or reset sees a mix of old and new taps, and the update slots of the
symbols during any operation are skipped.

3.6 Clock gating and idle
-------------------------

A channel is active while a sample has arrived at its port, armed, in the
last 64 cycles, and STATUS[3] shows this. When it is not active, its unit
clocks stop and no SRAM is enabled, unless the host accesses one. The host can
read and write every register and every memory at any time, armed, disarmed or
idle, because each memory has its own clock gate. A disarm lets the pipeline
drain for the 64 cycles before the clocks stop.

3.7 Memory BIST
---------------

Memory BIST is reached through the IEEE 1687 network (section 10). Each
channel's seven memories are tested through the channel's own segment and the
event log through the shared segment. While any segment's bist_mode bit is set,
STATUS[0] of the global registers reads 1, and every memory ignores its
functional and host accesses. Both channels are disarmed before BIST, and the
host writes the limit tables and tap sets again after it.

4. Events
=========

4.1 Format
----------

An event leaves on trig_event as 41 bits, valid in the cycle in which
trig_valid is high. A channel raises at most one event a symbol, and events
leave one a cycle with no backpressure.

=======  =======  =====================================================
Bits     Field    Content
=======  =======  =====================================================
40       channel  0 or 1
39:32    cause    cause bits of the measurement AND TRIGGER_MASK
31:0     index    symbol index since the channel's arm rise
=======  =======  =====================================================

A channel raises an event for a measured symbol when the channel is armed
and its qualified cause is not zero. In release 1.1 the channel must also not
be held by single acquisition (section 3.4).

4.2 Causes
----------

Each symbol's cause bits are computed from its derotated value z and its
decision d (Kingbird-MQT design specification, section 5.3), and from its limit table entry
L at word sym_point = {idx_q[3:0], idx_i[3:0]}. The error power is err =
(z_i - d_i)^2 + (z_q - d_q)^2 and err16 = min(err >> 10, 65535). The causes
are listed below. Bits 6 and 7 are always 0.

===  =========  ====================================================================
Bit  Name       Condition
===  =========  ====================================================================
0    EVM_POINT  err16 > 16 L[11:0]
1    EVM_AVG    avg > AVG_LIMIT, with avg updated first by this symbol
2    REGION     REGION_MASK[L[15:12]] = 1
3    MAGNITUDE  \|z_i\| > MAG_LIMIT or \|z_q\| > MAG_LIMIT, where \|-32768\| is 32768
4    BURST      EVM_POINT brings the run counter from BURST_LENGTH - 1 to
                BURST_LENGTH, with BURST_LENGTH not 0
5    OVERRUN    the symbol is the first whose on-time interpolant comes in the
                window of the first sample accepted after a dropped one, or later
===  =========  ====================================================================

The running average is avg = avg + ((err16 - avg) >>> 4), u16, where >>> is an
arithmetic shift right. The run counter is u8. A symbol with EVM_POINT adds one
to it, up to 255, and any other symbol clears it. Both are 0 after rst_n and
kept across arming.

4.3 Merge order
---------------

Both channels share trig_valid and trig_event. When both raise an event in
the same cycle, channel 0's event leaves first and channel 1's one cycle
later. Events of different cycles leave in the order of their measurements.

4.4 Trigger latency
-------------------

The trigger latency of an event is the cycle in which trig_valid shows it less
the cycle in which chN_in_valid was high for the event's last sample. The last
sample is the newest sample of the window of the symbol's on-time interpolant.
The latency is at most 24 cycles for every event. The design gives 20 cycles
when the symbol's on-time interpolant is the first of its window and 21 when
it is the second, and one more for a channel 1 event that leaves behind a
channel 0 event of the same cycle.

4.5 Event log
-------------

Each event is also written to the event log as two words, where e is the
event number counted from rst_n.

=================  ===================================================
Log word           Content
=================  ===================================================
2 (e mod 256)      [31:0] symbol index
2 (e mod 256) + 1  [8] channel, [7:0] cause, [31:9] 0
=================  ===================================================

The log holds the last 256 events, in the order in which they left on
trig_event. EVENT_COUNT and LOG_POINTER advance when an event's second log
word is written, three to five clk cycles after the event leaves on
trig_event. The host reads LOG_POINTER to find the next event number, and the
event before it is complete in the log.

5. Registers
============

5.1 Global registers
--------------------

The global registers are listed below. Reset values apply after rst_n. Bits
not listed read 0 and ignore writes.

=======  ============  ======  ============  ====================================================
Offset   Name          Access  Reset         Content
=======  ============  ======  ============  ====================================================
0x0000   ID            RO      0x4B42_0102   block identifier, [7:0] revision
0x0004   STATUS        RO      0x0000_0000   [0] BIST enable, [31:1] 0
0x0008   EVENT_COUNT   RO      0x0000_0000   [31:0] events logged since rst_n, wraps
0x000C   LOG_POINTER   RO      0x0000_0000   [7:0] next event number modulo 256, [31:8] 0
0x0010   SCRATCH       RW      0x0000_0000   [31:0] no function
=======  ============  ======  ============  ====================================================

ID reads 0x4B42_0102 in release 1.2, whose revision field ID[7:0] is 0x02,
0x4B42_0101 in release 1.1 and 0x4B42_0100 in release 1.0.

STATUS[0] follows the bist_mode bits of the three test data registers,
synchronized to clk, within four clk cycles, once the bits have been seen all
low since rst_n ended. Until then it reads 0 whatever the bits hold.

5.2 Channel registers
---------------------

Each channel has the registers below, at 0x0100 for channel 0 and 0x0200 for
channel 1. Bits not listed read 0 and ignore writes. A written value takes
effect in the clk cycle after the internal register write.

=======  =============  =======  ======  =======  ==========================================
Offset   Register       Bits     Access  Reset    Field
=======  =============  =======  ======  =======  ==========================================
0x00     CONTROL        [0]      RW      0        arm
\                       [1]      RW      0        adapt (equalizer adaptation on)
\                       [3:2]    RW      0        modulation: 0 QPSK, 1 16-QAM, 2 64-QAM,
                                                  3 256-QAM
\                       [4]      RW      0        history enable
\                       [5]      RW      0        freeze history on trigger
\                       [6]      RW      0        single: at most one event after each
                                                  arm rise or rearm (release 1.1)
0x04     TAP_COMMAND    [2:0]    RW      0        tap set
\                       [9:8]    RW      0        operation: 0 save, 1 restore, 2 reset to
                                                  initial taps, 3 reserved
\                       [12]     WO      0        go: a write of 1 starts the operation
\                       [16]     RO      0        busy: an operation is pending or running
0x08     TIMING_GAIN    [3:0]    RW      6        timing loop proportional shift kp
\                       [11:8]   RW      12       timing loop integral shift ki
0x0C     CARRIER_GAIN   [3:0]    RW      6        carrier loop proportional shift kp
\                       [11:8]   RW      12       carrier loop integral shift ki
0x10     EQ_STEP        [4:0]    RW      16       LMS step shift mu_shift
0x14     AVG_LIMIT      [15:0]   RW      0xFFFF   average error limit (EVM_AVG)
0x18     MAG_LIMIT      [14:0]   RW      0x7FFF   magnitude limit (MAGNITUDE)
0x1C     REGION_MASK    [15:0]   RW      0        regions that raise REGION
0x20     BURST_LENGTH   [7:0]    RW      0        EVM_POINT run length for BURST, 0 off
0x24     TRIGGER_MASK   [7:0]    RW      0        cause bits that raise an event
0x28     HISTORY        [8:0]    RW      16       symbols recorded after a trigger event,
                                                  stored as 4 when written below 4
\                       [16]     WO      0        rearm: a write of 1 clears the freeze,
                                                  and fired in release 1.1
0x2C     STATUS         [0]      RO      0        frozen: history recording has ended
\                       [1]      W1C     0        overrun: a sample was dropped
\                       [2]      RO      0        tap busy, as TAP_COMMAND[16]
\                       [3]      RO      0        active: a sample arrived at the port
                                                  while armed in the last 64 cycles
\                       [4]      RO      0        fired: set by an event while single was
                                                  1, section 3.4 (release 1.1)
0x30     SYMBOL_COUNT   [31:0]   RO      0        symbols measured since the arm rise
0x34     SAMPLE_COUNT   [23:0]   RO      0        samples accepted since the arm rise
=======  =============  =======  ======  =======  ==========================================

Write-only fields read 0. A write of TAP_COMMAND while busy is set is ignored
whole, so the set and the operation stay stable until the operation ends. A
write with go = 0 loads the fields only. A write of HISTORY always loads the
post-trigger length, so a rearm writes the length as well.

STATUS[1] is set when the input drops a sample that arrived fewer than four
cycles after the previous accepted one. A write of 1 to bit 1 clears it, and
an arm rise clears it too. SYMBOL_COUNT and SAMPLE_COUNT are cleared by the
arm rise and hold their values while the channel is disarmed.

6. Memory map
=============

6.1 Windows
-----------

The map holds three register blocks and 15 memory windows. Each transfer is a
32-bit word at a word-aligned address.

===============  ===============  ===================================================
Address          Size             Content
===============  ===============  ===================================================
0x0000-0x00FF    256 bytes        global registers
0x0100-0x01FF    256 bytes        channel 0 registers
0x0200-0x02FF    256 bytes        channel 1 registers
0x4000-0x47FF    512 words        event log
0x8000-0xBFFF    16 kbytes        channel 0 memories
0xC000-0xFFFF    16 kbytes        channel 1 memories
===============  ===============  ===================================================

Every other address, and every offset within a register block that names no
register, answers ERROR. Each channel's memories lie at 0x8000 (channel 0) or
0xC000 (channel 1) plus the offsets below.

========  =============  =====  =====  ========================================
Offset    Memory         Words  Bits   Content
========  =============  =====  =====  ========================================
0x0000    raw0           512    32     even samples
0x0800    raw1           512    32     odd samples
0x1000    sym_interp     512    32     on-time interpolants
0x1800    sym_equalized  512    32     derotated symbols
0x2000    sym_measure    512    32     measurement words
0x2800    tap_store      256    32     saved tap sets
0x3000    limit_table    256    16     limit and region code per point
========  =============  =====  =====  ========================================

The upper halves of the tap store and limit table windows (offsets 0x2C00 to
0x2FFF and 0x3400 to 0x37FF) and the offsets 0x3800 to 0x3FFF answer ERROR.
Word w of a memory lies at the window's base plus 4 w. Every memory can be
read and written by the host at any time, armed or not, except during BIST.
Memories have no reset and keep their contents through every reset.

6.2 Word formats
----------------

The memory words have the formats below.

=============  ==========================================================================
Memory         Word
=============  ==========================================================================
raw0, raw1     [31:16] I, [15:0] Q of the sample
sym_interp     [31:16] I, [15:0] Q of the symbol's on-time interpolant
sym_equalized  [31:16] z_i, [15:0] z_q of the derotated symbol
sym_measure    [31:16] err16, [15:8] sym_point, [7:4] region L[15:12], [3:0] cause[3:0]
tap_store      [31:16] real part bits [23:8], [15:0] imaginary part bits [23:8] of a tap
limit_table    [15:12] region code, [11:0] point limit, [31:16] read 0 and ignore writes
event log      section 4.5
=============  ==========================================================================

A tap part c is s24 with 1.0 = 2^22. A saved tap keeps c[23:8], and a restore
sets c = word half <<< 8.

7. AHB transfers
================

7.1 Responses
-------------

The host reaches every register and memory through the AHB-Lite slave on
hclk. The slave carries each transfer to the clk domain with a four-phase
handshake, where it becomes a register access or an access to one memory. The
data phase is extended with wait states until the clk domain has answered. The
slave answers each transfer as listed below. An ERROR response takes two
cycles, the first with hreadyout low, as AHB-Lite requires.

=====================================================  =======================================
Transfer                                               Response
=====================================================  =======================================
NONSEQ or SEQ, hsize = 2 (word), mapped address        OKAY after the wait states of the access
IDLE or BUSY                                           OKAY, no wait state, nothing is accessed
hsize other than word, or haddr[1:0] not 0             ERROR, one wait state, nothing is accessed
address not in the map                                 ERROR, with at most one wait state more
                                                       than a register access, nothing is
                                                       accessed
any transfer while the clk domain is in reset          ERROR, one wait state, nothing is accessed
write to a read-only register or field                 OKAY, the write is ignored
=====================================================  =======================================

A transfer is taken in an address phase with hsel, hready and htrans[1] high.
hburst, hprot and hmastlock are accepted and ignored, and a burst is served as
a series of single transfers. hreadyout is high while the slave is idle and
during hresetn. The read data of a write transfer and of an ERROR response is
not defined.

7.2 Wait states
---------------

The wait states of a transfer are its data-phase cycles with hreadyout low.
The request reaches the clk side through a two-stage synchronizer, the clk
side performs the access and raises its acknowledge, and the acknowledge
returns through a two-stage synchronizer on hclk. With one clk period and one
hclk period allowed for the resolution of a metastable first stage, the clk
side answers at most t = 48 + 8 m ns after the request. Here m is 0 for a
register access and 2 + k for a memory access that waits k clk cycles for
functional accesses. The 2 counts the register at the memory's host inputs,
which stands beside the macro because the bridge sits at the other end of the
die. The worst number of wait states is then

::

  W = 5 + floor(t / 20)

The worst cases are given below, with the range measured by the top-level
testbench (run ``test=ahb_wait``, EQ_TAPS = 10) and, for the register rows, by
the unit testbench over all phases of clk to hclk, where no synchronizer
resolves late.

==============================================================  =======  ======  ============
Transfer                                                        k (clk)  Worst   Measured
==============================================================  =======  ======  ============
register read or write                                          none     7       5
memory read or write, no functional access                      0        8       6
history bank read, one functional write in the way              1        8       not measured
event log read during back-to-back events from both channels    4        9       8
tap store read during a save or restore, EQ_TAPS = 10           10       12      7
tap store read during a save or restore, EQ_TAPS = 28           28       19      not built
ERROR for an unmapped address                                   none     8       6
ERROR for size, alignment or clk-domain reset                   none     1       1
==============================================================  =======  ======  ============

For a tap store access during a save or restore, W = 5 + floor((64 + 8
EQ_TAPS) / 20). A transfer that follows another one directly, unless it is
answered ERROR for its size, its alignment or a clk-domain reset, also waits
for the previous acknowledge to fall. This adds at most 3 wait states, and a
register read right after another read has at most 10 (6 to 8 measured).

8. Ordering and conflicts
=========================

8.1 Requests that meet
----------------------

The outcome of requests that meet on one address or resource is given below.
Functional accesses of the memories always have priority over the host. A host
access is performed in the first cycle without a functional access of that
memory and is never split or repeated. The slave serves one transfer at a
time, so two host requests never meet, and two register writes are always
more than four clk cycles apart.

The rows of release 1.1 count the cycles of one event as follows. The
qualifier takes the event's symbol in cycle c and reads the channel's hold
(single AND fired) in that cycle. The event enters the merge queue in c+1 and
reaches its head in c+2, or in c+3 when it is a channel 1 event behind a
channel 0 event of cycle c. That head cycle h is the event's history event,
and trig_valid shows the event in h+1. The channel's next symbol reaches the
qualifier in c+4 or later. A written value, the rearm strobe and the arm rise
act in the cycle after the internal register write (section 5.2), and a
change of fired or of the freeze shows from the cycle after the one in which
it is made. With single at 0 every outcome is that of release 1.0.

====================================  ================================================================
Requests                              Outcome
====================================  ================================================================
host access and functional access     The functional access goes first and the host access follows
of one memory in one cycle            when the memory is free. A host read returns the data after
                                      every functional write performed before it. A host write to a
                                      history bank or event log word is overwritten by the next
                                      functional write of that word.
two channels' events in one cycle     Channel 0's event leaves on trig_event first and channel 1's
                                      one cycle later. Channel 0's event gets the lower event number
                                      and the lower log words.
events on neighbouring cycles         Events leave in the order of their measurements, one a cycle.
                                      The log is written in the same order, two words an event, and
                                      a host access of the log waits up to four clk cycles.
host write of the limit table while   The measurement read goes first. Each symbol uses either the
the channel measures                  old or the new entry, never a mix of two entries' bits. Which
                                      symbol first sees the new entry is not defined. The table
                                      should be written while the channel is disarmed.
host access of the tap store during   The equalizer's accesses go first, one word a cycle. A host
a save or restore                     write to a word of the set in use lands before or after the
                                      equalizer's access of that word. A restore takes the old or
                                      the new word, and a save overwrites the host's word or is
                                      overwritten by it. The order is free.
TAP_COMMAND write while busy          The write is ignored, and no second operation is queued.
register write while symbols are      Section 3.2 gives the symbol from which the new value applies.
processed                             A symbol in process during the write may use the old or the
                                      new value.
STATUS W1C and a dropped sample in    The overrun bit stays set.
one cycle
HISTORY rearm and a trigger event     The rearm goes first and the event does not freeze the
in one cycle                          history. Later events freeze it as usual.
arm rise while a freeze is filling    The history is held as it stands and STATUS[0] reads 1, because
                                      the symbol numbers restart at the arm rise.
rearm in a cycle r from c to h of an  For r from c to h-1 the rearm clears the freeze and fired first.
event, single = 1 (release 1.1)       The history event in h then freezes the history (with CONTROL[5]
                                      = 1) and sets fired, so this event is the one captured. For r = h
                                      the rearm wins, exactly as for the freeze. The event leaves and
                                      is logged, but it freezes nothing and fired stays 0, so the
                                      channel's next event is the one captured. In every case exactly
                                      one event after the rearm sets fired and, with CONTROL[5] = 1,
                                      freezes the history, because the next symbol is qualified after
                                      fired has taken the history event. Every later event is held
                                      back. A symbol that the qualifier takes in r itself still reads
                                      the hold from before the rearm, so a channel that had fired
                                      holds it back.
arm rise in a cycle from c to h of    The arm rise can only come in c, the channel's first armed
an event, single = 1 (release 1.1)    cycle, because a disarm and a new arm rise after c would be two
                                      register writes within three cycles. The symbol taken in c reads
                                      the hold from before the arm rise. If it is taken, the arm rise
                                      clears fired at the end of c and the history event in h sets it,
                                      so this is the one event after the arm rise and the channel holds
                                      its later events. The freeze is as in release 1.0, since an arm
                                      rise clears no freeze. The re-arm rule of section 3.1 leaves no
                                      symbol in the pipeline to be taken in c.
CONTROL write of single while an      The event leaves and is logged as in release 1.0. It sets fired
event is in the merge queue           when single reads 1 in its history event h. A write whose
(release 1.1)                         internal cycle is h-1 or earlier decides this, and a later one
                                      does not. With single at 0 in h the event leaves fired as it
                                      was. The channel then holds every symbol that the qualifier
                                      takes while single and fired are both 1.
host access while BIST is enabled     The memory ignores it. The transfer completes with OKAY, a
                                      write has no effect and the read data is not defined.
====================================  ================================================================

8.2 Accesses during reset
-------------------------

Each reset affects only its own domain. The outcome of host transfers during
each reset is given below.

=================  =====================================================================
Reset              Host transfers
=================  =====================================================================
rst_n              Every transfer that starts while the AHB side sees the clk domain in
                   reset ends with ERROR, with one wait state. The AHB side sees the
                   reset within 3 hclk cycles of rst_n falling and sees it end within
                   3 clk and 3 hclk cycles of rst_n rising. A transfer in progress when
                   rst_n falls ends with OKAY or ERROR. With OKAY it was performed and
                   its read data is valid. With ERROR a write may still have been
                   performed once, at its own address with its own data, before the
                   reset began, and no write is ever performed after the ERROR.
hresetn            hreadyout is high and hresp is OKAY during the reset. A transfer in
                   progress is abandoned. If the clk side had already taken its request,
                   that access completes at its own address with its own data, else it
                   is not performed. A transfer in the first hclk cycle after the
                   release is accepted, and it is carried out after the clk side has
                   finished the abandoned access, which the minimum length of hresetn
                   ensures.
both together      As hresetn for the AHB side and rst_n for the clk side. The first
                   transfer after both have ended completes normally.
tap_rst_n          No effect on host transfers.
=================  =====================================================================

A transfer that reached the clk side before rst_n is never performed after it,
because the clk side only takes a request that it has seen low since its reset
ended.

9. Resets
=========

Each domain has its own reset, and a reset of one domain alone resets only
that domain. The minimum lengths below are derived in the Kingbird-MQT design
specification, section 3.2. In test mode the release synchronizers are
bypassed and each reset acts directly.

==========  ============  ==========================================================
Reset       Minimum       Release
==========  ============  ==========================================================
rst_n       100 ns        asynchronous, synchronized to clk in the block
hresetn     400 ns        synchronous to hclk, by the system, as AHB-Lite requires
tap_rst_n   150 ns        asynchronous, synchronized to tck in the block
==========  ============  ==========================================================

rst_n clears the whole clk domain. trig_valid is low from the start of the
reset, the sample inputs are ignored, and every register, counter and unit
state returns to its reset value, with the initial equalizer taps. EVENT_COUNT
and LOG_POINTER return to 0. The memories, the test data registers and the
SIBs keep their contents. A memory write in flight when rst_n falls (history
words of samples and symbols in the pipeline, log words of events that have
left) is either made, at its own word with its own data, or not made. Every clock gate is open during the reset, so that
each flip-flop sees its reset in simulation as in silicon, and closes at the
first clk edge after it unless its unit has work. BIST stays disabled whatever
the sample inputs and the test data registers show. STATUS[0] stays 0 until
the bist_mode bits have been seen all low, and follows them from then on
within four clk cycles, so a host that left bist_mode set through rst_n writes
it 0 and then 1. A running BIST test stops, its done and fail fields clear,
and a start bit that is still set must be written 0 and then 1 to begin a new
test.
Host transfers behave as section 8.2 gives.

hresetn clears the AHB slave alone. hreadyout is high and hresp OKAY during
the reset, and hrdata is not defined. The channels, the trigger output and the
registers go on unchanged.

tap_rst_n clears the IJTAG network alone. It closes every SIB and clears every
test data register, so start, bist_mode and select read 0 and ijtag_so is low.
STATUS[0] falls within four clk cycles, and a running BIST test then stops
without setting done. The data path and the host transfers are not affected.
The network takes part in operations from the third rising tck edge after
tap_rst_n rises.

10. IJTAG network and test data registers
=========================================

10.1 Network and shift order
----------------------------

The network holds three SIBs, each with a 32-bit test data register (TDR) in
its segment. Segment 0 serves channel 0, segment 1 channel 1 and segment 2 the
event log. A SIB is a shift cell with an update bit. When its update bit is 1
its segment is inserted between the SIB's scan input and its shift cell.
After tap_rst_n every SIB is closed and the path is 3 cells long.

::

  all closed (3 cells):  ijtag_si -> SIB0 -> SIB1 -> SIB2 -> ijtag_so
  all open (99 cells):   ijtag_si -> TDR0[0..31] -> SIB0 -> TDR1[0..31] -> SIB1
                                  -> TDR2[0..31] -> SIB2 -> ijtag_so

A closed segment is left out, so the path has 3 + 32 cells for each open
segment. TDR bit 0 is nearest ijtag_si. The last bit shifted in ends in the
cell nearest ijtag_si, so a vector is shifted in starting with the SIB2 value
and ending with the value of the cell nearest ijtag_si. ijtag_so is the SIB2
shift cell.
After a capture it shows the SIB2 cell before the first shift and then the
cells toward ijtag_si, one a shift.

10.2 Capture, shift and update
------------------------------

The network is selected when ijtag_sel is high and test_mode is low. Its
operations are listed below. The TAP drives ijtag_ce in Capture-DR,
ijtag_se in Shift-DR and ijtag_ue in Update-DR of the network's instruction.

=========  ==============  ================================================================
Operation  Edge            Condition and effect
=========  ==============  ================================================================
capture    rising tck      selected and ijtag_ce high. Each SIB cell loads its own update
                           bit, and the TDR of each open segment loads its capture word.
shift      rising tck      selected, ijtag_se high and ijtag_ce low. Every cell of the path
                           loads the cell before it, and the first loads ijtag_si.
update     falling tck     selected and ijtag_ue high. Each SIB's update bit loads its
                           shift cell, and each segment that was open before this edge
                           loads TDR bits [8:0] into its update register.
=========  ==============  ================================================================

Opening a segment and writing its TDR therefore take two scans, and closing a
segment also loads its update register from the bits then in the TDR.

10.3 TDR fields
---------------

Each segment's TDR has the fields below. The update column gives the effect
of bits [8:0] at an update, and the capture column what each bit loads at a
capture.

=======  ============  ======================  ==================================================
Bits     Field         Update                  Capture
=======  ============  ======================  ==================================================
[0]      start         0 to 1 starts a test    as updated
[1]      bist_mode     1 enables BIST          as updated
[8:2]    select        bit i selects memory i  as updated
[15:9]   none          ignored                 0
[16]     done          ignored                 1 when the test has ended
[17]     fail          ignored                 1 when a compared read mismatched, 0 while done
                                               is 0
[20:18]  fail_memory   ignored                 memory number of the first mismatch, 0 while
                                               done is 0
[29:21]  fail_address  ignored                 word address of the first mismatch, 0 while
                                               done is 0
[31:30]  none          ignored                 0
=======  ============  ======================  ==================================================

The memory numbers of a channel segment are 0 raw0, 1 raw1, 2 sym_interp, 3
sym_equalized, 4 sym_measure, 5 tap_store and 6 limit_table. In segment 2,
select bit 0 selects the event log, and bits 1 to 6 select no memory and
capture as updated. The
bist_mode bits of the three segments are ORed into the block's BIST enable,
which is global.

10.4 MBIST procedure
--------------------

A test runs March C- on each selected memory in the order of its number:
up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0),
where 0 and 1 are the all-zero and all-one words. Each memory compares its own
reads. A passing test leaves every tested word 0. The segments have their own
controllers and can run together. A test of channel 0's seven memories runs as
follows, with the vectors in shift order.

1. After tap_rst_n, scan the 3 bits 0, 0, 1 and update, which opens SIB0. The
   path is then 35 cells long.
2. Scan SIB2 = 0, SIB1 = 0, SIB0 = 1 and then TDR bits 31 down to 0 of
   0x0000_01FE (select 0x7F, bist_mode 1, start 0), and update. STATUS[0]
   reads 1 within four clk cycles.
3. Scan the same with TDR 0x0000_01FF (start 1) and update. The test begins
   when the clk domain sees start high, bist_mode set and start seen low
   before, within four clk cycles of the update.
4. Wait for the test's cycle count (section 10.5) plus 8 clk cycles, then run
   tck for at least 4 periods before the capture.
5. Capture, then shift 35 bits while shifting in the vector of step 2 (start
   0), and update. The bits shifted out read SIB2, SIB1 and SIB0 as 0, 0 and
   1, then TDR bits 31 down to 0. A pass reads 0x0001_01FF (done 1, fail 0).
   done clears when the controller sees start low while bist_mode is set, and
   the fail fields clear when the next test begins.
6. Scan the same with TDR 0 (bist_mode 0) and update, which returns the
   memories to functional use. A further scan with SIB0 = 0 closes the
   segment.

Channel 1 uses SIB1 (step 1 bits 0, 1, 0, then SIB2, SIB1, TDR1 bits 31 to 0,
SIB0 in shift order) and the event log SIB2 (step 1 bits 1, 0, 0, then SIB2,
TDR2 bits 31 to 0, SIB1, SIB0) with TDR 0x0000_0006 and then 0x0000_0007.

A new test needs start written 0 and then 1. A clear of bist_mode during a
test stops it without setting done. A clear after done keeps done and the fail
fields readable until the next test.

10.5 MBIST cycle counts
-----------------------

A test takes the clk cycles below from its beginning to done, 13 cycles for
its setup and drain and the count of each selected memory.

=============================================  ===========  ==================
Test                                           clk cycles   Time at 125 MHz
=============================================  ===========  ==================
setup and drain, once a test                   13
each 512-word memory                           5,121
each 256-word memory                           2,561
channel segment, all seven memories            30,740       245.9 us
event log segment                              5,134        41.1 us
=============================================  ===========  ==================

11. Scan ports
==============

The scan ports are used in test mode only. In operation test_mode and scan_en
are held low.

=============  ================================================================
Port           Use
=============  ================================================================
test_mode      1 selects test mode. hclk and tck are replaced by clk, the
               reset synchronizers are bypassed and the IJTAG network is
               deselected.
scan_en        1 shifts the scan chains and opens every clock gate.
scan_in[i]     input of chain i
scan_out[i]    test_mode AND the tail of chain i, so low while test_mode is 0
=============  ================================================================

Every flip-flop is a scan flip-flop in one of 16 chains, balanced within 5%,
shifted on clk at up to 25 MHz (40 ns). The chains are stitched in synthesis,
and their lengths come with the netlist. In the RTL every chain is empty,
scan_in is not read and scan_out reads 0.
