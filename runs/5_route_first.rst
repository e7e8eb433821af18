.. ============================================================================
.. 5_route_first.rst
.. First routed layout, GDS and full sign-off
.. ============================================================================

==============================================
5. First routed layout, GDS and full sign-off
==============================================

The design at EQ_TAPS = 10 was taken from synthesis to GDS by ``make final``
with the flow of commit fb0926e: floorplan, global placement, scan stitching,
placement, clock tree and repair in the three modes, global route, detailed
route, repair on the extracted routed design, and the final files. The whole
flow ran in about five minutes from the floorplan on. Figures without a
commit below are those of this final layout. Sign-off figures are in section
5.7.

5.1 Global route
================

The clock-tree database of commit 867e9d8 overflowed 36,143 gcell edges. The
channel and port-band regions, which hold each channel to its half of the die
and each SRAM wrapper's registers to a band in front of its pins, were closed
to cells of no group, so the legalizer had put the buffers of every repair
into the free strip east of the channels. At the clock tree 29,913 repair
buffers stood in the design, 12,800 of them in no region and 10,361 of those
between x = 2,200 and 2,400 um, up to 2.2 mm from their loads. Of the 8,310
nets that crossed x = 2,160 um, 5,686 were such buffers' nets.

The regions now shape global placement only, and are lifted before the first
repair (``flow/3_place.tcl``). Every later cell is legalized beside its net.

=======================================  ============  ====================
Run (EQ_TAPS = 10)                       Placed cells  Global route
=======================================  ============  ====================
regions kept (867e9d8)                   152,290       36,143 edges short
regions lifted after global placement    145,433       1,069 edges over the
                                                       adjusted capacity, all
                                                       with free tracks
=======================================  ============  ====================

The congestion map of the final run is ``runs/5_1_congestion_routed.png``, drawn
by ``scripts/congestion_map.py`` from the router's report: the gcells over the
adjusted capacity lie in two narrow columns at the equalizers' multipliers, at
most 10 tracks over.

5.2 Scan
========

Two faults were found and mended on the way.

Timing-driven global placement had sized 547 scan flip-flops up to
sg13g2_sdfrbpq_2, and the stitch took only sg13g2_sdfrbpq_1, so those stayed
on no chain. The shift simulation traced every chain as written in the order
file and passed. The chain check now counts the netlist's scan flip-flops and
fails on any that no chain reaches, as it did on the clock-tree netlist of
867e9d8::

    scan chains: FAIL, 0 of 16 chains broken or out of order, 547 scan flip-flops on no chain

The stitch now takes every drive strength, and the 16 chains hold 876 or 877
flip-flops each (14,022 in all, with four lockup latches).

Shift mode missed setup on scan_en into the falling-edge IJTAG update
registers (-0.818 ns on 33 paths), which capture half a period after the edge
that the port's budget counts from, and then on scan_in into a chain that
began on one of them (-0.660 ns). Those registers now take scan_en from a
rising-edge register through a test-mode gate, a rising-edge tck register
leads them in their chain, and each scan_in passes a test-mode gate, which
also clears the early sign-off's rows on scan_in in func and bist.

==============================  ==================  ==================
Shift mode, after the tree      Setup WNS (ns)      Failing endpoints
==============================  ==================  ==================
867e9d8                         -0.818              33
scan_en from a register         -0.660              1
and a rising-edge head          +2.693              0
==============================  ==================  ==================

5.3 Clock tree
==============

In shift mode the tck registers came late: the test clock muxes stood by their
pins, up to 1,250 um from their far registers, the taps were chosen by the mean
arrival of the rising-edge registers alone, and the tree builder hung the
inverter before the 30 falling-edge registers on a leaf of the tck tree, with
two more levels below it. Each mux now stands at the median of its
registers, its tap puts the middle of their arrivals on the middle of the clk
registers', and the inverter moves up the tck tree to where its registers meet
the rising-edge ones (``flow/clock_taps.tcl``).

``make clock-tree-check`` on the final DEF, with extracted parasitics, at the
slow corner:

=================================  =======  ===========  ===========
Layout                             Mode     Insertion    Skew
=================================  =======  ===========  ===========
muxes at their registers, taps     shift    3.164 ns     0.700 ns
by the rising-edge mean            func     2.798 ns     0.334 ns
taps by the middle, inverter       shift    2.845 ns     0.359 ns
moved up the tck tree (final)      func     2.845 ns     0.359 ns
=================================  =======  ===========  ===========

In the first layout the falling-edge IJTAG registers came last in shift mode;
in the final one the latest register is a clk register in every mode. At the
typical and fast corners the final tree reads 1.824 and 1.249 ns of
insertion with 0.243 and 0.187 ns of skew, in every mode. The check
had first read the extraction without handing it to the timer, which put the
same layouts 0.7 ns earlier; it now writes the extraction as SPEF and reads it
back.

5.4 Routing and repair
======================

Detailed routing finished with no violation in 21 s on eight threads, with
7.59 m of wire and 1,163,155 vias. Against the extracted wires setup then
missed by 0.389 ns (TNS -8.24 ns) on the equalizers' tap-update paths, which
estimated wires had put at +0.29 ns. A repair stage on the routed database
(``flow/5_3_repair.tcl``) repairs, reroutes and extracts in rounds, and keeps
a round only if it gained. On the first routed layout it aimed at 0.05 ns and
reached +0.124 ns, which sign-off read as -0.027 ns on 12 endpoints, so it now
aims at 0.2 ns.

==========================  ===========  ===========  ===========
Stage (func)                Setup WNS    Setup TNS    Hold fast
==========================  ===========  ===========  ===========
4_cts, estimated wires      +0.291       0.000        +0.100
5_1 global route            -0.097       -0.818       -0.009
5_2 routed, extracted       -0.389       -8.243       +0.023
5_3 repair, round 1         +0.023       0.000        +0.091
5_3 repair, round 2         +0.366       0.000        +0.091
final                       +0.367       0.000        +0.091
==========================  ===========  ===========  ===========

The repair added 206 hold buffers and 1,340 setup buffers. The final check
found no router violation and no antenna violation. The kit's SRAM GDS holds
eight bit-cell edge, corner and tap cells without shapes, which the GDS
writer accepts by name.

5.5 Power grid
==============

Sign-off's grid check on the first routed layout found the 92 VSS pin shapes
of the two westmost history banks cut off. The TopMetal1 strap pairs began
beside the first spine at x = 450 um, so no VSS strap crossed those banks'
Metal5 straps. The pattern now starts at the core's west edge and adds strap
pairs at x = 97.5 and 332.5 um.

5.6 Ports and constant nets
===========================

Sign-off's electrical check on the first routed layout found 90 ports that
meet logic with no buffer, the SRAMs' A_BIST_EN pins driven by one
sg13g2_inv_1 1.8 mm away (1.70 ns edges against the macro's 1.0 ns limit)
and a scan-input gate driving 320 fF against 300 fF. Case analysis holds
test_mode, scan_en and the BIST enable constant in every mode, and repair
took those nets as needing nothing; the scan gates and clock gates on the
scan ports are dont_touch, which kept their ports unbuffered. Placement now
buffers every port with those cells released, and repairs slew and load with
the cases lifted. The electrical check then passed all 28 items.

5.7 Sign-off
============

The full sign-off (``signoff run signoff/kingbird.toml -j 8 --record``) was
started on the final layout in all three modes, with power.sources at the six
taps of each rail and the bench's workload run as the power workload. The
lines that it had printed when the record was written are below; the last
rows of the table say which checks had not reported.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 18 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  coverage     10 of 10 items passed, 34 s
    PASS  structure    7 of 7 items passed, 105 s
    PASS  antenna      1 of 1 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 860 s
    PASS  grid         7 of 7 items passed, 925 s
    PASS  placement    3 of 3 items passed, 1067 s
    PASS  parasitics   3 of 3 items passed, 1844 s
    PASS  electrical   28 of 28 items passed, 1846 s
    PASS  slack        60 of 60 items passed, 1855 s
    PASS  crossings    14 of 14 items passed, 1856 s
    PASS  corners      15 of 15 items passed, 1859 s
    PASS  macros       15 of 15 items passed, 5631 s
    PASS  constrained  26 of 26 items passed, 7017 s
    PASS  clocks       27 of 27 items passed, 7018 s
    PASS  exceptions   3 of 3 items passed, 7018 s
    (not reported when the record was written: routing, macros, gatesim, rtl, mutants, power, ir, drc, lvs, parasitics, clocks, record)

Beside it, on the same layout:

- ``signoff run --only slack,electrical`` (its own run, --out
  build/signoff/run6_timing) passed both: 60 of 60 slack items and 28 of 28
  electrical items, with setup +0.252 ns and hold +0.053 ns.
- ``make power-ratios`` ran sign-off's power check on the three bench runs,
  each over the steady-state window that the bench prints::

      run      workload        power mW  of full  limit  power check
      full     test=workload    156.888   100.0%         pass
      idle     test=idle         12.971     8.3%    15%  pass
      partial  test=partial      65.332    41.6%    55%  pass
      idle SRAMs enabled: 0 of 15 (limit 0)

- ``make clock-tree-check``, ``make scan-shift``, ``make four-state``,
  ``make mbist-netlist`` and ``make equivalence`` passed; their figures are in
  the README's target table.

Slack by mode and corner (signoff ``slack``, worst endpoint of each):

=======  ================  =============  =============
Mode     Corner            Setup (ns)     Hold (ns)
=======  ================  =============  =============
func     slow_1p08V_125C   +0.252         +0.233
func     typ_1p20V_25C     +3.147         +0.144
func     fast_1p32V_m40C   +3.717         +0.084
shift    slow_1p08V_125C   +7.993         +0.233
shift    typ_1p20V_25C     +12.830        +0.129
shift    fast_1p32V_m40C   +15.477        +0.053
bist     slow_1p08V_125C   +0.252         +0.233
bist     typ_1p20V_25C     +3.147         +0.144
bist     fast_1p32V_m40C   +3.717         +0.089
=======  ================  =============  =============

No endpoint fails, so the total negative slack is 0 in every mode and corner.
