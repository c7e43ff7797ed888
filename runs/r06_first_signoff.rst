r06 first whole sign-off
========================

The first routed and streamed layout went through every check of the
sign-off command, both modes and all three corners, in 27 minutes on six
cores. The RTL was that of commit 4a85215. The clock-tree, routing and
streaming scripts were those of the back-end stages under development, not
yet committed, so this run is a record of the design's state and not a
rebuildable result. The configuration was a copy of the project's with its
files pointing at that layout, so the project's pending rows did not apply
and the verdict is FAIL rather than OPEN.

25 checks passed, among them drc, lvs, routing, grid, ir, power, equiv,
rtl, crossings, gatesim, coverage and mutants. Five failed:

::

    FAIL  antenna      4 nets break an antenna rule: net14294 on met4 at u_slot_b.u_bank1.u_sram.u_macro/din0[5]
                       (ratio 422.40, at most 400.00), net5099 on met3 at u_slot_a.u_bank1.u_sram.u_macro/addr0[3] ...
    FAIL  electrical   slew/func/ss_100C_1v60: 39 pins over; worst rebuffer32705/A 1.643 ns (at most 0.75)
                       port_buffers: 3 ports meet logic with no buffer or pad between: hist_tdata[28], [32], [34]
    FAIL  slack        setup/func/ss_100C_1v60: -0.82034 ns, u_readout.read_index[4]/Q to u_readout.main_entry[36]/D;
                       10 of 37104 endpoints miss; hold/func/tt_025C_1v80: -0.037827 ns, u_readout.g_entry[30] to
                       u_readout.g_entry[3] (SCD); 2 of 37098 endpoints miss
    FAIL  clocks       slew/func/tt_025C_1v80: 191.69 ps (at most 150), u_readout.g_entry[25].entry_data[40]/CLK; 2 of 18295 pins over
    ERROR record       runs/signoff.csv has no row: run once with --record

The setup miss is the readout FIFO's read path: the read index was decoded
and its selects spread over the 32 entries across the south gap, about
9.5 ns of logic and wire. Commit 9584516 made the read pointer one-hot, so
each entry's select is a flop of its own and the head is an AND-OR tree; at
placement that path then had +0.57 ns. The antenna misses are on SRAM input
pins, the slew misses on the buffers that repair put on the same long FIFO
nets, and the clock-slew misses on two FIFO entries behind their clock
gates. All four are for the back-end stages to repair.

=================== ====================
Figure              r06
=================== ====================
synthesized cells   52,957
setup WNS           -0.820 ns at ss
hold WNS            -0.038 ns at tt
wire length         4.46 m
power (tt)          240 mW
die                 5.68 mm2, aspect 3.50
=================== ====================

The power of 240 mW is over the plan's 150 mW estimate, which rests on
typical flop counts and the macros' 5 mW each. The static drop still passes
its 3% limit.
