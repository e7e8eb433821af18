stage,commit,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,cells
1_synth EQ_TAPS=24,6ca20a0,-2.428,,,,,2823118,223187
1_synth EQ_TAPS=16,6ca20a0,-2.029,,,,,2226135,168553
1_synth EQ_TAPS=12,6ca20a0,-2.050,,,,,1958233,145469
1_synth EQ_TAPS=10,6ca20a0,-1.273,,,,,1812556,134087
3_place EQ_TAPS=10 shared units split,before 6ca20a0,-6.652,-150.857,-0.221,0.098,,,152421
3_place EQ_TAPS=10 repair taken back,before 6ca20a0,-1.197,-20.085,-0.221,0.098,,,152658
3_place EQ_TAPS=10,6ca20a0,0.263,0.000,-0.221,0.098,,2259890,152058
3_place EQ_TAPS=10 slew limit and margin,b236edb,0.367,0.000,-0.221,0.098,,2254632,152575
3_place EQ_TAPS=10 scan stitched and cells joined where they stand,867e9d8,0.326,0.000,-0.230,,,2254889,152290
4_1_cts EQ_TAPS=10 trunk and tree func repair,867e9d8,0.248,0.000,0.014,,,,156899
4_2_shift EQ_TAPS=10 shift repair,867e9d8,-0.818,-25.119,0.100,,,,
4_3_bist EQ_TAPS=10 bist repair,867e9d8,0.141,0.000,0.100,,,,
4_cts EQ_TAPS=10 func repair after test modes,867e9d8,0.180,0.000,0.100,,,2518971,163364
5_1_global_route EQ_TAPS=10 failed with 36143 gcell edges short,867e9d8,,,,,,,
5_1_global_route EQ_TAPS=10 regions lifted after global placement,4d13174,,,,0,,,
3_place EQ_TAPS=10 final flow,fb0926e,0.325,0.000,-0.229,,,,145433
4_cts EQ_TAPS=10 final flow,fb0926e,0.291,0.000,0.100,,,,147252
5_1_global_route EQ_TAPS=10 final flow,fb0926e,-0.097,-0.818,-0.009,0,,,
5_2_route EQ_TAPS=10 extracted,fb0926e,-0.389,-8.243,0.023,0,0,,
6_final EQ_TAPS=10 after routed repair,fb0926e,0.367,0.000,0.091,0,0,2235608,148792
6_final EQ_TAPS=10 second layout,acc6f63,0.302,0.000,0.076,0,0,2240474,149150
6_final EQ_TAPS=10 closure layout (spares; whole-array names),7ccb2a2,0.219,0.000,0.086,0,0,2267082,150172
signoff full11 (slow setup; fast hold),7ccb2a2,0.019,0.000,0.073,0,0,2267082,150172
signoff rel1 clean clone of ed052bc (release bars),ed052bc,0.019,0.000,0.073,0,0,2267082,150172
ci13 clean clone of 1f6c97c (CI; same final DEF),1f6c97c,0.219,0.000,0.086,0,0,2267082,150172
ci14 clean clone of 7ba5350 (CI 33.7 min; same final DEF),7ba5350,0.219,0.000,0.086,0,0,2267082,150172
ci15 clean clone of b02dde9 (CI 31.4 min; same final DEF),b02dde9,0.219,0.000,0.086,0,0,2267082,150172
7_eco release 1.1 first taps (queue head bits loaded; router timing),before 3f2e283,0.155,0.000,0.086,0,0,2267082,150172
7_eco release 1.1 STATUS decode tapped at its NOR3 (router timing),before 3f2e283,-0.193,-0.286,0.086,0,0,2267082,150172
7_eco release 1.1 ECO layout (46 spares; 107 nets),58d75c6,0.219,0.000,0.086,0,0,2267082,150172
signoff eco1a first ECO layout (all but drc; RTL without head_valid_copy),3f2e283,0.019,0.000,0.073,0,0,2267082,150172
signoff eco1b ECO layout (all but drc; --record),58d75c6,0.019,0.000,0.073,0,0,2267082,150172
signoff eco1_drc ECO GDS with the extra rules (862 rules; 65.8 min),58d75c6,,,,,0,2267082,150172
signoff rel11 clean clone of 33be841 (release bars; both levels; 135 min),33be841,0.019,0.000,0.073,0,0,2267082,150172
ci16 clean clone of 7f5f62a (CI 38.9 min; both levels; same final DEFs),7f5f62a,0.219,0.000,0.086,0,0,2267082,150172
1_synth release 1.2 patched sources,98a6ba3,-1.28,,,,,2846933,133982
trial11 release 1.1 patched sources laid out anew (routed repair),55abab2,-0.873,-50.765,0.078,,0,,
layout l12a release 1.2 first layout (flow of release 1.0),98a6ba3,0.254,0.000,0.090,,0,2260554,149648
signoff r12a l12a (stopped; electrical 295 RESET_B slews; insertion 3.051 ns),98a6ba3,,,,,,2260554,149648
layout l12d release 1.2 with tie_buffers.tcl,be14e25,0.257,0.000,0.080,,0,2249319,148862
signoff r12b l12d (--record; SIGNOFF PASS 29 passed; 28 min),be14e25,0.028,0.000,0.075,0,0,2249319,148862
ci17 clean clone of 74d36ef (CI 35.9 min; 32 of 33; equivalence out of its 600 s budget on 4 threads),74d36ef,0.257,0.000,0.080,,0,2249319,148862
ci18 clean clone of e4623b8 (CI 48.3 min beside rel12; 33 of 33; same final DEF),e4623b8,0.257,0.000,0.080,,0,2249319,148862
signoff rel12 clean clone of 588a4c1 (make signoff; HOME unset; 28 passed; lvs extractor crashed; 9 project checks pass),588a4c1,0.028,0.000,0.075,0,0,2249319,148862
signoff rel12b clean clone of 588a4c1 (signoff --release with an empty HOME folder; SIGNOFF PASS 29 passed; 27.3 min),588a4c1,0.028,0.000,0.075,0,0,2249319,148862
