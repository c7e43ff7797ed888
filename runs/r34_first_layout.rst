r34 First layout of release 1.7
===============================

``make gds`` built the release 1.7 sources (ring node revision 2 in rtl/,
the busy mend of the pixel input) from an empty build folder, with the flow
scripts of release 1.5, in 29 minutes at 8 threads. The working tree was
not yet committed, and its RTL, constraints and flow scripts are those of
commit 2900e9c. The ECO stage was then run again with the fix of commit
d35b379 in a copy of that build. The synthesis gave
52,459 cells. The flow met timing at every stage::

   cts            func_ss   setup   0.320 ns  tns    0.000 ns  hold   0.306 ns
   route          func_ss   setup   0.223 ns  tns    0.000 ns  hold   0.316 ns
                  func_ff   setup   2.611 ns  tns    0.000 ns  hold   0.064 ns
                  router violations: 0, antenna violations: 0
   eco            func_ss   setup   0.207 ns  tns    0.000 ns  hold   0.291 ns

``signoff run signoff/tideway_hog.toml`` on that layout passed every check
(lock, design, size, structure, bench, coverage, grid,
antenna, crossings, equiv, placement, macros, parasitics, electrical,
slack, corners, exceptions, constrained, clocks, sdc, routing, gatesim,
power, mutants, ir, rtl, lvs and drc) and ended in **SIGNOFF PASS** (30
checks passed; frozen, rebuilt, levels and faults not applicable). It ran
on the build folder of this first layout, whose copy took the ECO fix
below. The cell
list, floorplan, spare report and pin contract checks passed. The project's
clock check failed at two corners::

   FAIL sink_slew clk ss: 0.216 ns at u_xbar.g_held[0].held[7][5]$_DFF_P_/CLK (at most 0.21 ns)
   FAIL sink_slew clk tt: 0.131 ns at u_lane0.column_delayed[12]$_DFF_P_/CLK (at most 0.13 ns)
   clock check: 49 passed, 2 failed, 3 open

Release 1.5 (run r30) met these figures with 0.204 and 0.123 ns. The skew
was still open but lower (0.965 ns at ss against 1.122), and the tree had
1,830 buffers, within the aim of 2,000 for the first time.

Cause
-----

Both registers sit on leaves driven by ``clkbuf_8``, the largest approved
clock buffer. The crossbar's leaf ``clkbuf_leaf_3__000854__copy2`` drives
five sinks spread over 121 x 185 um, and the lane leaf
``clkbuf_leaf_534_clk`` nineteen, with 0.265 ns of slew at its input. The
ECO stage's leaf pass saw every leaf above ECO_CLOCK_SLEW (0.20 ns at ss),
five of them, but it can only grow a driver within its family, so it
skipped all five without a message. It also ran before the macro and port
register passes, whose reroutes can lengthen a leaf again.

Fix
---

The leaf pass (commit d35b379) gives a leaf whose driver is already the
largest a copy on the same input net, which takes the half of the sinks
farthest from it, as the clock tree stage does before routing, and it runs
a second time after the port register pass. The ECO stage was run again on
the same routed database::

   eco: clkbuf_leaf_70_clk copied for 0.201 ns of clock slew, 8 of 15 sinks moved to clkbuf_leaf_70_clk_eco_copy
   eco: clkbuf_leaf_534_clk copied for 0.209 ns of clock slew, 10 of 19 sinks moved to clkbuf_leaf_534_clk_eco_copy
   eco: clkbuf_leaf_3__000854__copy2 copied for 0.216 ns of clock slew, 3 of 5 sinks moved to clkbuf_leaf_3__000854__copy2_eco_copy
   eco: clkbuf_leaf_3__000854__copy2_eco_copy copied for 0.214 ns of clock slew, 2 of 3 sinks moved to clkbuf_leaf_3__000854__copy2_eco_copy_eco_copy

Five leaves were copied in the first pass (leaves 70, 147, 532 and 534 and
the crossbar's) and the crossbar's copy again in the last. That leaf's
slew comes mostly from its input (0.214 ns) and its wire, so halving its
load took off only 2 ps at a time.

================================ ================ ================
Figure                           first ECO stage  with the fix
================================ ================ ================
setup WNS, func ss (flow)        +0.207 ns        +0.101 ns
hold WNS, func ss / ff (flow)    +0.291 / +0.064  +0.199 / +0.064
sink slew ss / tt / ff           0.216 / 0.131 /  0.198 / 0.125 /
                                 0.096 ns         0.093 ns
clk skew ss (open)               0.965 ns         0.971 ns
clk buffers and inverters        1,830            1,837
clock check                      49 passed,       51 passed,
                                 2 failed, 3 open 0 failed, 3 open
================================ ================ ================

Setup lost 0.106 ns at ss: the reroutes round the copies took the crossbar
net ``_011918_`` (``_048602_/X`` on the ``group_merge`` path into
``hold_delta[0][0][12]``) from 0.040 to 0.101 pF, 43 to 51 wire segments.
It was left, because the slack stays positive and sign-off judges it. The
candidate run r35 rebuilds this layout from a clean checkout.
