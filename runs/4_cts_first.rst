.. ============================================================================
.. 4_cts_first.rst
.. Scan chains, clock tree and the first global route
.. ============================================================================

=====================================================
4. Scan chains, clock tree and the first global route
=====================================================

The design at EQ_TAPS = 10 (the scripts of commit 867e9d8) was stitched,
given its clock tree and repaired in the three modes by ``make cts``, and
routed globally by ``make global-route``. Slack is read on estimated wires
with the SDC's derates and uncertainties; the clocks are propagated.
Global routing overflows, so detailed routing was not started.

4.1 Scan chains
===============

The 13,475 scan flip-flops are cut into 16 chains along a Hilbert curve over
the die, after global placement (``flow/scan_stitch.tcl``). Each chain holds
842 or 843 flip-flops. Within a chain the falling-edge IJTAG update registers
come first, then the rising-edge tck registers, the hclk registers and the
clk registers. Four lockup latches (sg13g2_dllrq_1) stand where chains 11, 12
and 15 pass from one tree to the next; none stands after the falling-edge
registers, since the half period already does its work there. No chain ends
on a synchronizer's first stage.

The order is written to ``build/kingbird/scan_chains.txt`` for the
scan-shift simulation. A trace of all 16 chains in ``4_2_shift.odb``, through
the buffers, delay cells and inverter pairs that repair added, found them in
the file's order.

4.2 Clock tree
==============

The trunk is built by script (``flow/clock_trunk.tcl``): seven sg13g2_buf_16
over 2,423 um from the clk pin, north along the west edge, east below channel
0's tap store and north to a root on the centre line between the tap stores
and the limit tables, at (1757, 920) um. The trunk nets keep to Metal5 and
TopMetal1 under a rule of double width and double spacing. The fourteen unit
clock gates stand in two rows beside the root. The tree builder builds the
rest, first behind the gates and test clock muxes and then from the root, so
that it sees the delay behind each gate. The muxes' clk inputs are then tapped
from the ungated tree near the mean arrival of the clk registers, less the
delay of their own trees (``flow/clock_taps.tcl``).

Two things were needed on the way. The channel and port-band regions are
closed to cells of no group, and the builder found no room inside them: the
first trees had edges of 1.1 to 2.0 ns at registers and 2.5 ns of skew. The
regions are now lifted while the builder runs and laid again after. And new
cells that are wired only to other new cells (upper tree levels, repair
buffers) joined no group, and the legalizer moved them to the free east
strip, up to 2.3 mm from their loads; they now join the region they stand in
(``join_standing_cells``), which also cut the largest move of placement from
2,312 to 211 um.

=========================================  ================  ================
clk latency and skew (4_cts, derated)      slow_1p08V_125C   fast_1p32V_m40C
=========================================  ================  ================
Latency at register and SRAM clock pins    2.56 to 3.24 ns   1.22 to 1.59 ns
Skew (report_clock_skew, with derates)     0.67 to 0.71 ns   0.35 to 0.38 ns
=========================================  ================  ================

Straight after the tree the registers' late arrivals at the slow corner lay
between 2.49 and 2.85 ns; after repair the whole tree reads about 0.3 ns
later. The plan's 3.0 ns and 0.6 ns are thus missed at the slow corner by
0.24 ns and about 0.1 ns, counted with the 5% derates.

4.3 Repair
==========

Each mode is repaired in a session of its own (``flow/mode_repair.tcl``),
with a hold margin of 0.1 ns; SRAM inputs that hold repair leaves get delay
cells (``flow/hold_delays.tcl``, 88 pins in the functional mode).

=============  =========  ==========  =========  =========  ===========
Stage, mode    Setup WNS  Setup TNS   Hold fast  Hold slow  Instances
=============  =========  ==========  =========  =========  ===========
4_1_cts func   +0.248     0.000       +0.014     +0.179     156,899
4_2 shift      -0.818     -25.119     +0.100     +0.226
4_3 bist       +0.141     0.000       +0.100     +0.275
4_cts func     +0.180     0.000       +0.100     +0.269     163,364
=============  =========  ==========  =========  =========  ===========

The 33 shift-mode misses are scan_en into the SCE pins of the falling-edge
IJTAG update registers: scan_en is given 20 ns of the 40 ns period from the
mean clk arrival, and those registers capture half a period after it, so
their clock latency less setup and uncertainty is all that is left (-0.45 ns
with the port's own delay alone). A buffer straight from the port
(``flow/scan_enable_fall.tcl``) took the miss from -2.64 to -0.82 ns; the rest
needs a smaller scan_en budget for those registers in the shift constraints.

Two repairs were taken back. Setup repair in shift mode took out 8,000
buffers that the 40 ns period did not need, and the bist mode then missed
by 1.9 ns; repair no longer removes buffers. repair_design run after
the tree rebuilt the reset net as a chain of 144 buffers (12.9 ns in bist
mode), so it is not run there.

4_cts still has 430 pins over their slew limit, most of them SRAM BIST data
inputs behind the delay cells, at up to 2.1 ns against 0.38 ns.

4.4 Global route
================

With the kit's adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above),
global routing of 4_cts fails (GRT-0116). The congestion map is
``runs/5_1_congestion.png`` (overfull gcells in yellow to red, macros in
grey) and the placed design ``runs/4_cts_layout.png``.

=======================================  ==========  ==============  ===========
Database routed globally                 Die > 100%  Edges short     Wire (m)
=======================================  ==========  ==============  ===========
3_place, placement density 0.68          35%         378             17.85
3_place, placement density 0.58          34%         252             17.67
tree only, before taps and repair        23%         159             17.01
4_1_cts                                  44%         28,525
4_1_cts, adjustments 0.30, 0.15, 0.10    47%         27,261          21.63
4_1_cts, repair without cell moves       45%         28,303          21.48
4_cts                                    47%         36,143
=======================================  ==========  ==============  ===========

Even before the tree, a third of the die asks for more tracks than detailed
routing can fill. In 4_cts the router counts 8,289 nets across the line
x = 2,160 um against 4,300 tracks (GRT-1285): the column of the measure banks
and the limit tables leaves too little room between the channels and the
shared units in the east strip. The repair after the tree adds some 4 m of wire and
takes the short edges from under 400 to over 28,000; neither a lower density,
lighter adjustments nor repair without cell moves changed that. Half-perimeter
wire of the nets that repair made (12,254 of them) comes to 4.8 m: repair
legalizes each new buffer as it makes it, and one for a net inside a closed
region stands in the free east strip, such as a scan buffer of channel 0's
raw0 port at x = 2,282 um for flip-flops at x = 108 um::

    u_ch0.u_raw0._028_  Q at (108, 250), SCD at (125, 250), rebuffer100368 at (2282, 291)

Two tries at a cure were taken back: moving such cells to the centre of
their nets before legalization left the legalizer 4,700 sites short, and
lifting the regions during repair, as for the tree, left cells up to 2.5 mm
from their regions and setup 7.7 ns short.

Not run: detailed routing, fill, the final DEF and GDS, and the sign-off
checks slack, electrical and clocks, which need routed nets.
