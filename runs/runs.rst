Runs
====

One row for each run that decided something. Figures at placement are at
ss_100C_1v60 with scan flops, clock gates, 5% derates, 10% on the SRAMs and
300 ps of setup uncertainty, with ideal clocks and estimated wires. Stages
that were not reached are marked with a dash.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01 first placement
     - 3354b22
     - placement
     - +0.330
     - 0
     - \-
     - none forecast
     - \-
     - 52,901 cells, 3.10 mm2 with macros, 59.4% of a 5.63 mm2 core
   * - r02 credit short by one
     - 06d7f09
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r03 ring reset boundary
     - 3354b22
     - testbench
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r04 protocol models
     - e1e8f59
     - models
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r05 mutants and coverage
     - 3354b22
     - function checks
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r06 first whole sign-off
     - 4a85215 (RTL)
     - sign-off, routed and streamed
     - -0.820
     - -4.19
     - -0.038
     - none
     - 0 (router, KLayout deck)
     - 52,957 cells, 0.91 mm2 of cells, 5.68 mm2 die
   * - r07 first sign-off of the committed back-end stages
     - 8fd3361, stages of bf374c0
     - sign-off, routed and streamed
     - +0.332
     - 0
     - -0.031
     - none
     - 0 (router, KLayout deck)
     - 72,943 instances, 60.7% utilization
   * - r08 first make signoff from a clean checkout
     - e79a25b
     - sign-off, OPEN (slack, electrical)
     - +0.137
     - 0
     - -0.006
     - none
     - 0 (router, KLayout deck)
     - 72,565 instances, 60.7% utilization
   * - r09 make signoff with the ECO stage's repairs
     - 93752a6
     - sign-off, OPEN (electrical)
     - +0.137
     - 0
     - +0.001
     - none
     - 0 (router, KLayout deck)
     - 72,566 instances, 60.7% utilization
   * - r10 make signoff: SIGNOFF PASS
     - 5feaf4f
     - sign-off, PASS
     - +0.354
     - 0
     - +0.001
     - none
     - 0 (router, KLayout deck)
     - 72,567 instances, 60.7% utilization
   * - r11 clock trunk trial
     - 05ea2c6
     - clock tree and global route (variants a to g)
     - -0.385 (variant e, global route)
     - -1.54
     - -0.164
     - none
     - \-
     - 717 hold cells and 8.90 ns mean insertion (variant e)
   * - r12 flow and sign-off correlation
     - b78d7f4
     - routed, timing and layout checks of sign-off
     - +0.276
     - 0
     - +0.059
     - none
     - 0 (router)
     - 139,267 instances with 27,635 decap cells, 61% utilization
   * - r13 release candidate: SIGNOFF PASS
     - b3cf12e
     - sign-off, PASS, figures recorded
     - +0.233
     - 0
     - +0.067
     - none
     - 0 (router, KLayout deck)
     - 139,481 instances with 27,671 decap cells, 60.6% utilization
   * - r14 release 1.0: SIGNOFF PASS, record compared
     - 54d5a5e
     - sign-off, PASS, figures compared
     - +0.233
     - 0
     - +0.067
     - none
     - 0 (router, KLayout deck)
     - as r13

   * - r15 designed clock distribution trials, none kept
     - 6cc1f32
     - detailed route (attempts B, C, C2), clock tree (A)
     - +0.057 (B), +0.201 (C), +0.235 (C2), at route
     - 0
     - -0.028 (B), -0.139 (C), +0.044 (C2), before the ECO stage
     - none
     - 0 (router)
     - clk skew 1.139, 2.014 and 1.772 ns at ss against 1.126 for release 1.0
   * - r16 release 1.1 candidate: SIGNOFF PASS, figures recorded
     - 7d4999c
     - sign-off, PASS
     - +0.233
     - 0
     - +0.067
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r14's; clock check 48 passed, 6 open
   * - r17 release 1.1: SIGNOFF PASS, record compared
     - 1686f4a
     - sign-off, PASS, figures compared
     - +0.233
     - 0
     - +0.067
     - none
     - 0 (router, KLayout deck)
     - as r16
   * - r18 power recovery trials 1 to 10
     - fe53715 (trial 9)
     - final views (trials 1 to 4, 6, 7, 9); ECO placement failed (5, 10)
     - +0.278 (1), +0.580 (2), +0.259 (3), +0.131 (4), +0.120 (9), after the ECO stage
     - 0
     - +0.064 (1), +0.024 (2), +0.048 (3), +0.034 (4), +0.035 (9), at ff
     - none
     - 0 (router)
     - power estimate 211.4 (1), 220.8 (3), 220.9 (4) mW against 241.6 for release 1.1; trial 1's macro gates unsafe (review W1)
   * - r19 release 1.2 candidate: SIGNOFF PASS, figures recorded
     - fe53715
     - sign-off, PASS
     - +0.120
     - 0
     - +0.034
     - none
     - 0 (router, KLayout deck)
     - 52,427 cells synthesized, 61.0% routed; power 220.6 mW against 241.1 (r16); clock check 42 passed, 12 open
   * - r20 release 1.2: SIGNOFF PASS, record compared
     - c20f4ab
     - sign-off, PASS, figures compared
     - +0.120
     - 0
     - +0.034
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r19's; record 17 of 17
   * - r21 causes at the macro clock pins and in the ECO stage
     - c20f4ab (release 1.2's layout)
     - final views read; ECO placement of trials 5 and 10 repeated
     - \-
     - \-
     - \-
     - \-
     - \-
     - 12 macro gates 250 to 560 um from their pins; failing delay cells all in the lane regions, whose free pieces are two sites wide
   * - r22 macro branches, ECO room and readout entry rows, trials A to E
     - 72ca323 (trial D)
     - final views (A, B, D, rows); tree stage (E)
     - +0.085 (A), +0.281 (B), +0.288 (rows), +0.292 (D), after the ECO stage
     - 0
     - +0.038 (A), +0.033 (B), +0.032 (rows), +0.065 (D), at ff
     - none
     - 0 (router)
     - trial D: 2,248 clk buffers, every SRAM pin within -0.265 to +0.240 ns at ss and 0.121 ns of slew; power estimate 220.87 mW
   * - r23 release 1.3 candidate: SIGNOFF PASS, figures recorded
     - 36075fa
     - sign-off, PASS
     - +0.292
     - 0
     - +0.065
     - none
     - 0 (router, KLayout deck)
     - 52,427 cells synthesized, 60.8% routed; power 220.6 mW, clock 32.6; clock check 51 passed, 3 open; CI dry run 22 min 50 s
   * - r24 release 1.3: SIGNOFF PASS, record compared
     - ef06c95
     - sign-off, PASS, figures compared
     - +0.292
     - 0
     - +0.065
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r23's; record 17 of 17
   * - r25 ECO 1 stage trials on release 1.3's final database
     - f30e7d1
     - ECO stage routed, frozen check and sign-off of trial 5
     - +0.292
     - 0
     - +0.065
     - none
     - 0 (router)
     - 61 cells added, 168 nets rerouted, no start cell moved
   * - r26 release 1.4 candidate: SIGNOFF PASS for both configurations, figures recorded
     - 243dea0
     - sign-off, PASS (release 1.3's and the ECO's)
     - +0.292
     - 0
     - +0.065
     - none
     - 0 (router, KLayout deck)
     - base DEF identical to r23's; ECO 61 cells, 162 nets rerouted, 60.80%
   * - r27 release 1.4: SIGNOFF PASS for both configurations, records compared
     - b2d4d26
     - sign-off, PASS (release 1.3's and the ECO's), figures compared
     - +0.292
     - 0
     - +0.065
     - none
     - 0 (router, KLayout deck)
     - both final DEFs identical to r26's; records 17 of 17 and 17 of 17
   * - r28 spare islands and the pin contract, trials 1 and 2 for release 1.5
     - e567a4c
     - final stage; sign-off on trial 2, PASS
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - 138 islands, spares 1.63% of the 0.899 mm2 of standard cells
   * - r29 release 1.5, first candidate
     - a6a98d7
     - sign-off, PASS; the clock check failed on one port register
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to trial 2's
   * - r30 release 1.5 candidate: SIGNOFF PASS, figures recorded
     - a005d89
     - sign-off, PASS; every project check and the hand-off checks passing
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - 138 islands, spares 1.63%; 61.0% with the spares; pins and outline as the contract
   * - r31 release 1.5: SIGNOFF PASS, records compared
     - 1c9cbc7
     - sign-off, PASS, figures compared; CI dry run 40 of 40 in 26 min 33 s
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r30's; record 17 of 17
   * - r32 release 1.6 candidate: SIGNOFF PASS for both configurations, figures recorded
     - 5b41809
     - sign-off, PASS for tideway_hog and tideway_hog_eco2; every project check and the hand-off checks passing on both
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - metal-only ECO: 11 spares, 0 cells added, removed, resized or moved, 28 nets rerouted; mcon and met1 to met4 with their vias differ
   * - r33 release 1.6: SIGNOFF PASS for both configurations, records compared
     - 6c131e7
     - sign-off, PASS for both, figures compared; CI dry run 54 of 54 in 26 min 24 s
     - +0.219
     - 0
     - +0.030
     - none
     - 0 (router, KLayout deck)
     - both final DEFs identical to r32's; record 17 of 17 on each
   * - r34 first layout of release 1.7: clock check fails on sink slew; the ECO stage's leaf copy mends it
     - 2900e9c, then d35b379
     - GDS; sign-off PASS on the first ECO stage
     - +0.207, then +0.101 (flow)
     - 0
     - +0.064 (flow, ff)
     - none
     - 0 (router)
     - 52,459 cells synthesized; sink slew 0.216 ns at ss, then 0.198; 1,837 clk buffers
   * - r35 first candidate of release 1.7: sign-off's electrical check fails on two reroutes of the leaf copies
     - 1cc4685
     - sign-off, stopped in DRC with electrical failed
     - +0.101 (flow)
     - 0
     - +0.064 (flow, ff)
     - none
     - 0 (router)
     - 0.911 ns of slew at load_slew20853/A against 0.75; every other check that reported passed
   * - r36 release 1.7's layout (33122bc) in a copy of r34's build: SIGNOFF PASS, figures recorded
     - 33122bc
     - sign-off, PASS, 28 checks (lock not applicable there)
     - +0.216
     - 0
     - +0.071
     - none
     - 0 (router, KLayout deck)
     - 52,447 cells; 60.81% utilization; power 218.31 mW; 1,837 clk buffers; skew 0.972 ns (open)
   * - r37 release 1.7 candidate on a clean checkout: SIGNOFF PASS, every project check and the hand-off checks passing
     - 33122bc
     - sign-off, PASS, figures equal to r36's; CI dry run on f0f629d 41 of 41 in 41 min 35 s
     - +0.216
     - 0
     - +0.071
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r36's
   * - r38 release 1.7: SIGNOFF PASS, lock checked, records compared
     - f0f629d
     - sign-off, PASS, figures compared; CI dry run on cbaca50 41 of 41 in 50 min 36 s
     - +0.216
     - 0
     - +0.071
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r36's and r37's; record 17 of 17
   * - r39 antennas: the diode's LEF gate area, the first layout with the diode as diffusion (SIGNOFF PASS) and two trials of a 5% margin
     - 0aa01d6, 4170182, 6e019fa
     - sign-off, PASS, 29 checks, on the first layout (lock not applicable there); trials at the ECO stage
     - +0.189
     - 0
     - +0.037
     - none
     - 0 (router, KLayout deck)
     - release 1.7's DEF: 9 nets over by OpenROAD with the diode as diffusion, 0 with the kit's view; first layout 91 diodes, worst pin 1.000 of its limit; trial B 277 diodes, worst 0.977
   * - r40 release 1.8 first candidate on a clean checkout: FAIL, slew after the antenna margin
     - 6e019fa
     - sign-off, FAIL (electrical), 28 checks passed, every project check passing; CI dry run on the same commit 40 of 41 in 36 min 36 s
     - +0.175
     - 0
     - +0.030
     - none
     - 0 (router)
     - 0.8074 ns of slew at rebuffer16195/A against 0.75; 277 diodes, antenna, DRC and LVS passing
   * - r41 release 1.8 candidate on a clean checkout: SIGNOFF PASS, every project check and the hand-off checks passing
     - 8896aad
     - sign-off, PASS, 29 checks, lock checked; CI dry run on 8896aad 41 of 41 in 39 min 6 s
     - +0.179
     - 0
     - +0.032
     - none
     - 0 (router, KLayout deck)
     - 52,447 cells; 60.82% utilization; 277 diodes, worst antenna pin 0.987 of its limit; power 218.29 mW; skew 1.111 ns (open)
   * - r42 release 1.8 on a clean checkout of the release commit: SIGNOFF PASS, record 17 of 17
     - a7478f6
     - sign-off, PASS, 30 checks, lock checked, record compared
     - +0.179
     - 0
     - +0.032
     - none
     - 0 (router, KLayout deck)
     - final DEF identical to r41's; every project check and the hand-off checks passing
