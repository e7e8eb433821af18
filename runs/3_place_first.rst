.. ============================================================================
.. 3_place_first.rst
.. First placement of the full design at EQ_TAPS = 10
.. ============================================================================

=====================================
2. First placement at EQ_TAPS = 10
=====================================

The design of commit 6ca20a0 was synthesized at EQ_TAPS = 10, floorplanned,
swapped to scan flip-flops and placed with setup repair, by
``make -f flow/flow.mk place EQ_TAPS=10``. Three runs led to the result below.
Slack is read at slow_1p08V_125C on estimated wires, with 5% derates, 240 ps
of setup uncertainty and ideal clocks.

===================================  =========  ==========  ==========
Run                                  WNS (ns)   TNS (ns)    Endpoints
===================================  =========  ==========  ==========
Shared units in three areas          -6.652     -150.857    302
One shared strip, repair taken back  -1.197     -20.085     28
Repair without down-sizing           +0.263     0.000       0
===================================  =========  ==========  ==========

2.1 Shared units split
======================

The channel regions first reached the east edge between the AHB corner, the
test access corner and the band around the event log. Regions are closed to
other cells, so the bridge was spread over three separate areas and its
request logic crossed the die several times in one cycle::

    -6.652  27  u_bridge.ch0_host_req[5]$_DFFE_PP0P_/Q  u_bridge.ch0_host_req[0]$_DFFE_PP0P_/D

The channel regions now end at the event log's keep-out, and the east strip
holds every shared unit in one piece.

2.2 Repair taken back
=====================

Setup repair reached +0.55 ns by its own count, sizing 13,440 cells, mostly
down, but timed in full it ended at -9.8 ns and was taken back whole.
Repair without down-sizing (``-skip_size_down``) ends at +0.26 ns
and stands.

2.3 Earlier trial: SRAM read paths
==================================

On a trial netlist of an earlier RTL, the read registers of the history banks
were placed up to a millimetre from their macros, and the paths from A_DOUT
missed by up to 0.54 ns. Each wrapper's cells are now held to a band 60 um
deep just outside the keep-out in front of its macro's pins, and no SRAM path
is among the worst since.

2.4 Result
==========

=============================================  ===================
Figure                                         Value
=============================================  ===================
Setup WNS, slow_1p08V_125C                     +0.263 ns
Hold WNS, fast_1p32V_m40C (ideal clocks)       -0.221 ns
Hold WNS, slow_1p08V_125C (ideal clocks)       -0.516 ns
Global placement overflow                      0.098
Standard cells placed                          152,058
Standard-cell area                             2,259,890 um2
Utilization (plan's definition)                59.1%
=============================================  ===================

The worst setup paths run inside the equalizer, at 39 to 44 cells::

    0.263  43  u_ch1.u_equalizer.error_count[1]$_DFF_PP1_/Q  u_ch1.u_equalizer.product[1][32]$_DFF_PP0_/D
    0.333  39  u_ch0.u_config.cfg_adapt$_DFFE_PP0P_/Q         u_ch0.u_equalizer.product[3][32]$_DFF_PP0_/D

The hold misses are the SRAM inputs (A_BIST_DIN and others, about 0.85 ns of
hold time at the slow corner). They are left to hold repair after the clock
tree, since the clocks are ideal here.

``scripts/check_floorplan.py build/kingbird/3_place.def`` passes: ratio
1.5000, 15 macros in R0 and MX, keep-outs present, 264 pins on their edges,
nothing on TopMetal2. ``signoff run signoff/kingbird.toml --early
build/kingbird/3_place.def`` gives SIGNOFF PARTIAL with lock, sdc,
constrained and exceptions passed in all three modes.

A later change to the placement script (a layout slew limit of 0.75 ns with
20% margin for repair_design, and setup repair over all failing ends with a
0.1 ns margin) was run on the same floorplan: setup WNS +0.367 ns, 152,575
cells, 2,254,632 um2, utilization 59.0%, hold unchanged.

Not checked here: routing, the clock tree, hold, and placement at EQ_TAPS
above 10, which would overfill the outline.
