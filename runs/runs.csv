stage,commit,WNS_ns,TNS_ns,hold_ns,overflow,drc,area_um2,cells
1_synth EQ_TAPS=24,6ca20a0,-2.428,,,,,2823118,223187
1_synth EQ_TAPS=16,6ca20a0,-2.029,,,,,2226135,168553
1_synth EQ_TAPS=12,6ca20a0,-2.050,,,,,1958233,145469
1_synth EQ_TAPS=10,6ca20a0,-1.273,,,,,1812556,134087
3_place EQ_TAPS=10 shared units split,before 6ca20a0,-6.652,-150.857,-0.221,0.098,,,152421
3_place EQ_TAPS=10 repair taken back,before 6ca20a0,-1.197,-20.085,-0.221,0.098,,,152658
3_place EQ_TAPS=10,6ca20a0,0.263,0.000,-0.221,0.098,,2259890,152058
3_place EQ_TAPS=10 slew limit and margin,b236edb,0.367,0.000,-0.221,0.098,,2254632,152575
