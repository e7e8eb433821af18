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
accepted sample is dropped, the channel's overrun status bit is set, and the
next symbol carries the OVERRUN cause. Samples are ignored while the channel is
disarmed and during rst_n.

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
on hclk. Section 5 gives the register map and section 6 the transfer rules.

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
ijtag_so       out    1         scan data out
test_mode      in     1         scan test mode; 0 in operation
scan_en        in     1         scan shift enable
scan_in        in     16        scan chain inputs
scan_out       out    16        scan chain outputs, low unless test_mode
=============  =====  ========  =====================================================

3. Operation
============

.. Sections completed from the registers' specification.

4. Events
=========

An event is 41 bits, with one event at most a symbol and channel.

=========  ======  ===========================================================
Bits       Name    Description
=========  ======  ===========================================================
40         ch      channel, 0 or 1
39:32      cause   qualified cause bits (section 4.1)
31:0       index   symbol index since the channel was armed
=========  ======  ===========================================================
