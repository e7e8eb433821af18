.. ============================================================================
.. 6_signoff_first.rst
.. Full sign-off of the first routed layout: what each run reported
.. ============================================================================

==============================================
6. Full sign-off of the first routed layout
==============================================

Every run below read the same final layout: ``make final`` with the flow of
commit fb0926e (``build/kingbird/final.def``, ``final.gds``,
``1_synth.v``), EQ_TAPS = 10, 2,820 x 1,880 um. No flow file has changed
since, so ``make final`` at this commit rebuilds it.

6.1 Runs
========

==============  ===========================================================  ==================
Run             Command                                                      Ended
==============  ===========================================================  ==================
full3           ``signoff run signoff/kingbird.toml -j 8 --record``          stopped with the
                ``--out build/signoff/full3``                                session, no verdict
pre_eco         ``signoff run signoff/kingbird.toml --only gatesim,rtl,``    see 6.2
                ``macros,power,ir,drc,lvs,parasitics,clocks,goals -j 6``
                ``--out build/signoff/pre_eco``
run6_timing     ``signoff run signoff/kingbird.toml --only``                 SIGNOFF PARTIAL,
                ``slack,electrical --out build/signoff/run6_timing``         both pass
==============  ===========================================================  ==================

6.2 Results by check
====================

The lines that each run printed, as printed. full3 reported the checks below
and then spent the rest of the session in its routing check, whose first
strip had ended (see 6.3); it printed nothing for routing, gatesim, rtl,
mutants, power, ir, drc, lvs and record. The record of the first full pass
(runs/5_route_first.rst, section 5.7) also listed macros, parasitics and
clocks among the checks not reported, which was wrong: full3 printed them
as passed.

full3::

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

pre_eco::

    PASS  parasitics   3 of 3 items passed, 1083 s
    PASS  power        5 of 5 items passed, 1769 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: activity is counted from 144748 to 274924 ns of the run's 494223

pre_eco started at 14:25 UTC and had printed nothing more when this record
was written at 15:33 UTC: from 14:59 its single Python process worked alone
at full load of one core, in 20 GB, with the DRC, LVS and IR jobs waiting
(the kit's DRC deck had not started). The gate-level runs went on slowly
beside it: by then all 48 runs of the bench on the synthesized netlist and
41 of 48 on the final netlist had printed BENCH PASS, and no log held a
failure; the check itself had not reported. full3 had spent more than two
hours in the same state. The next full run has to start at the beginning of
a session, on a layout that does not change under it.

6.3 Routing: the rule checker's markers
=======================================

Sign-off's routing check reads the layout into OpenROAD and runs its rule
checker, ``drt::check_drc``, strip by strip. In full3 the first strip
(x = 772.7 to 1,510.7 um) took 45 minutes and left 88 markers, every one a
Metal Spacing marker that names a single net; the router's own check of the
same layout (``make final``, ``reports/6_final_drc.rpt``) reports none.

``scripts/route_markers.tcl`` runs the same checker over the whole die of a
DEF and lists the nets that its markers name. On the final DEF::

    ROUTE_MARKERS 242 markers on 211 nets

238 are Metal Spacing and 4 Min Width; 219 lie on Metal2, 14 on Metal1, 5 on
Metal3, 2 on Metal4 and 2 on Metal5. Each lies between two shapes of one
net, 0.105 to 0.19 um apart, that the router joined with metal: a short
jog 45 to 55 nm off the track of the wire before it, or a via whose
enclosure is 5 nm wider than the wire, with a patch of 45 nm filling the
step. Two examples (net, marker, shapes from final.def)::

    u_ch0.u_equalizer.g_tap[2].pair_first[25], Metal3 (806.065, 854.180) - (806.255, 854.380):
        Via3_XY at x = 805.920 (enclosure 0.21 um high) and Via2_YX at x = 806.400
        (0.20 um high), joined by a 0.20 um wire; the gap between the enclosures is 0.19 um
    u_ch0.u_timing._08395_, Metal2 (93.700, 802.950) - (93.890, 803.195):
        a wire at y = 803.040 ends at x = 93.70, a jog at y = 803.095 leads to Via1_XY
        at x = 93.99, and a 45 nm patch fills the step below the jog

The metal between the two shapes is continuous in these cases, so they may
not be faults in the kit's DRC deck; the drc check (6.2) decides that, and
the routing check fails on the markers either way. The Min Width markers
are 45 to 50 nm slivers of patches, which may be real.

Two attempts to clear them, neither landed in the flow:

1. The router routes the listed nets again (``tools/reroute_nets.tcl``, all
   wires of each net removed, the rest kept), and the checker lists what is
   left. Rounds with seeds 1 to 3 on the final DEF:

   =======  ==========  ======
   Round    Markers     Nets
   =======  ==========  ======
   before   242         211
   1        109         91
   2        107         89
   3        107         89
   =======  ==========  ======

   The router lays most of the same nets the same way again; it does not
   reach zero.

2. OpenROAD's own detailed router on the 211 nets (wires removed, guides
   from an incremental global route): its pin access found no access point
   for 47 pins of cells that the router had placed, and it stopped with
   DRT-1231 at 20% of its first iteration. With the nets of those 47 pins
   freed as well (258 nets), it stopped again at 20%, on 5 other pins. The
   scripts of this attempt were run by hand and are not in the flow.

The routing check stays open (signoff/pending, ``kingbird:routing``). A
third attempt is to have OpenROAD route the remaining nets with the pins of
DRT-1231 freed as well, or to lay the routed design's wrong-way jogs on the
track of the wire they leave.
