.. ============================================================================
.. 1_synth_size.rst
.. First synthesis of the full RTL against EQ_TAPS
.. ============================================================================

==========================================
1. First synthesis and the equalizer size
==========================================

The full RTL (commit 6ca20a0) was synthesized at slow_1p08V_125C with the
flow's settings at four values of EQ_TAPS. Cells are counted by synthesis
with the fifteen SRAMs; the area leaves out the SRAMs' 1,032,150 um2.

=========  ========  =========  ================  ======================
EQ_TAPS    Cells     Registers  Cell area (um2)   Estimated slack (ns)
=========  ========  =========  ================  ======================
10         134,087   14,022     1,812,556         -1.27
12         145,469   14,670     1,958,233         -2.05
16         168,553   16,046     2,226,135         -2.03
24         223,187   18,718     2,823,118         -2.43
=========  ========  =========  ================  ======================

Each tap adds about 5,900 cells over both channels, and the design without
taps comes to about 75,000. The planned 105,000 cells would need EQ_TAPS of
about 5, below the accepted range of 10 to 28, so EQ_TAPS = 10 is the value
nearest the plan. At 24 taps the design is more than twice the plan, and the
outline of 2,820 by 1,880 um cannot hold it at 62%.

The units of one channel at EQ_TAPS = 10 and 24 are compared with the plan's
estimates (which are for 24 taps) below. Cells take the name of their unit in
the netlist, so the counts are exact.

===================  ===========  ===========  =============
Unit                 10 taps      24 taps      Plan, 24 taps
===================  ===========  ===========  =============
u_equalizer          32,364       76,832       30,000
u_timing             14,648       14,627       6,000
u_carrier            9,150        9,328        6,000
u_measure            2,509        2,454        2,000
u_history            1,363        1,346        1,200
===================  ===========  ===========  =============

The equalizer costs about 3,000 cells a tap and channel against the plan's
1,250, and the timing unit is two and a half times its estimate. The
estimated slack is that of synthesis with ideal clocks; placement repairs it
(see the placement record).

Synthesis lines::

    Note: [FLOW-040] 134087 cells, 14022 of them registers, area 2844705.8; the clock of 8.00 ns is missed by 1.27 ns
    Note: [FLOW-046] the latest path runs from u_ch1/u_timing/history[1][1][1]$_DFFE_PP0P_/Q to u_ch1/u_timing/w2[1][19]$_DFFE_PP0P_/D
