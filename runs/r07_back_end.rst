r07 first sign-off of a layout built by the committed stages
============================================================

The back-end stages (clock trees, hold repair, global and detailed routing,
fill, GDS) ran from the placement of commit 8fd3361 with a routed hold margin
of 0.03 ns, and the sign-off command judged the result, every check in both
modes and all three corners, in 36 minutes on six cores. The stages were
those committed in bf374c0 but for that margin. The pending list was the one
written before any layout was routed, so checks that now pass failed on
their stale rows, and the verdict is FAIL.

Flow, from placement to GDS: 10 min 39 s on eight threads. The clock tree
of ``clk`` has 18,240 sinks and 4,081 buffers, 13 to 19 levels, and a
latency of 5.9 to 7.0 ns at ss as the tree builder estimates it; 140 copies
of clock gates keep the readout's gated trees local. ``ring_clk`` has 106
sinks behind 20 delay cells that bring its tree to the core tree's mean
arrival. The router left no violation.

Checks that passed: lock, design, size, structure, bench, coverage,
crossings, placement, grid, exceptions, constrained, sdc, macros, gatesim,
mutants, goals, and, but for their stale pending rows, equiv, rtl,
parasitics, corners, power, ir, routing, lvs and drc (0 violations). The
items that failed on the layout:

::

    OPEN  antenna      4 nets break an antenna rule: net16650 on met4 at u_slot_b.u_bank3.u_sram.u_macro/din0[14]
                       (ratio 4447.60, at most 400.00), net7673 on met4 at u_slot_b.u_bank1.u_sram.u_macro/din0[5]
                       (ratio 6047.60, at most 400.00), net8279 ... and 1 more
    OPEN  electrical   slew/func/ss_100C_1v60: 52 pins over; worst clkbuf_2_1_0__000789__copy1/A 1.547 ns (at most 0.75)
                       capacitance/func/ss_100C_1v60: 1 pins over; worst u_slot_b.u_bank2.u_sram.u_macro/dout1[28] 28.07 fF (at most 27.56)
                       slew/func/tt_025C_1v80: 12 pins over
    OPEN  slack        hold/func/tt_025C_1v80: -0.030938 ns, u_slot_b.u_bank2.write_col[7]/Q to u_slot_b.u_bank2.u_sram.u_macro/addr0[7]
                       hold/func/ff_n40C_1v95: -0.010918 ns, pix_tdata[16] to u_pix_in.head_data[16]/D; 4 of 37292 endpoints miss
    OPEN  clocks       port_skew/func/ss_100C_1v60/clk: 0.52757 ns (at most 0.5), u_readout.main_entry[22]/CLK at 7.087, mean 6.56
    OPEN  record       no runs/signoff.csv yet

Setup met at every corner: +0.332 ns at ss in ``func``. The flow's own
timing on the same routed design read hold -0.021 ns at ff and +0.035 ns at
tt, where sign-off read -0.011 and -0.031: the routed repair extracts with
the max rules alone, which underrates the fast and typical corners' hold.
Commit bf374c0 raised the routed hold margin to 0.08 ns; with it, the same
global route repaired to hold +0.034 ns and setup +0.083 ns by sign-off's
``--only slack,clocks,electrical`` (run in a scratch folder, not recorded),
while the slew misses rose to 148 pins and port skew came to 0.5006 ns.

The antenna misses sit on SRAM inputs, where the flow's router reads the
same nets as protected by their driver's diffusion and sign-off does not.
The slew misses are the readout's gated clock subtrees and gate enables
after routing (their nets came out two to three times their placed length
through the crowded south edge channel), a few long data nets and the
antenna cells on them. The port skew is the readout's output registers,
about 0.5 ns after the mean of the port registers.

=================================== ==========================
Figure                              r07
=================================== ==========================
synthesized cells                   52,993 (18,322 registers)
placed instances                    72,943
utilization                         60.7%
setup WNS, func, ss                 +0.332 ns
hold WNS                            -0.031 ns at tt
mean clock arrival, clk             6.56 ns ss, 3.61 tt, 2.32 ff
mean clock arrival, ring_clk        6.99 ns ss, 3.84 tt, 2.48 ff
clock slew at registers             132 ps (at most 150)
wire length                         4.41 m, 0 router violations
power at tt, workload               240 mW (macros 110 mW, clock 35 mW)
static IR drop                      0.05%
DRC, LVS                            clean (macros as black boxes)
=================================== ==========================
