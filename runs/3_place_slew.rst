.. ============================================================================
.. 3_place_slew.rst
.. Placement with a layout slew limit
.. ============================================================================

==================================
3. Placement with a slew limit
==================================

After the host inputs of every memory were registered at the macro (the
bridge's command register had missed the read enable of channel 0's raw bank
by 3.3 ns across the die), the placement of the same flow missed by 1.2 ns on
two wide nets. Repair had left them on chains of sg13g2_buf_1 cells with edges
of 1.1 to 2.9 ns, which the slow library's own limits allow::

    -1.131  u_ch1.u_mbist.pattern/Q -> ... fanout22570/X (slew 1.097) ->
            rebuffer14459/X (slew 2.347) -> u_ch1.u_raw0.u_port.macro_bist_write_data[1]/D
    -1.197  u_ch0.u_equalizer.error_count[1]/Q -> ... rebuffer8314/X (slew 1.165) ->
            u_ch0.u_equalizer.ts_wdata[12]/D

The placement stage now sets a layout slew limit of 0.75 ns, repairs with a
20% slew and capacitance margin, and repairs setup with a margin of 0.1 ns over
the whole negative total. The sign-off constraints keep the library's limits.

=======================================  =========  ==========  ==========
Run (EQ_TAPS = 10)                       WNS (ns)   TNS (ns)    Endpoints
=======================================  =========  ==========  ==========
host inputs registered, no slew limit    -1.197     -20.085     28
with the slew limit and margin           +0.367     0.000       0
=======================================  =========  ==========  ==========

The worst path is now inside the equalizer (47 cells, from the error queue
count to a product register). Hold is not repaired before the clock tree:
-0.221 ns at fast_1p32V_m40C and -0.516 ns at slow_1p08V_125C, on the SRAM
input pins, with ideal clocks. The early sign-off on this DEF gives SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passing in all three modes.
Not run here: clock tree, routing and the full sign-off.
