r22 macro branches, ECO room and readout entry rows
===================================================

The plan of the specification (section Clock distribution, subsections
Macro branches, Room for the ECO stage and Readout entry rows) was built in
the trials below, each from the placement or the clock-tree stage through
routing, the ECO stage and the final database, and judged by the flow's
timing, the project's clock check on the flow's extraction, ``make
clock-pins``, ``make eco-room`` and the flow's power estimate (``make power
POWER_STAGE=final``, tt over the workload, with the 60 mW macro
allowance). Release 1.2 is run r20's build of commit c20f4ab, with its
flow estimate from a rebuild of the same layout.

* Trial A: each macro gate placed beside its pin, the tree builder left to
  build the gates' branches, and each pin balanced on the tree stage's
  estimate by moving its gate to another tap of the ungated tree.
* Trial B: as A, with the gates' clock inputs kept off the clock net while
  the tree is built and each gate hung on the built tree, and the ECO stage
  clearing decap cells and freeing the logic beside its new cells.
* Trial C: B with the ECO stage mending the pins on the routed design. It
  was stopped at the tree stage, because the ECO stage's settings changed
  again for review findings M2 and M3, and trial D took its place.
* Rows: the readout's FIFO entries in rows of the south gap, built on
  release 1.2's tree stage (branch of commit 584cc13).
* Trial D: rows and trial B's tree stage, with the ECO stage's routed mend
  of the pins (M1) and its widening clearance and bounded moves (M2, M3).
  This is the candidate's flow.
* Trial E: D with the gates left on the clock net while the tree is
  built. Judged at the tree stage only.

Results
-------

Timing is the flow's, at ss for setup and ff for hold. Clock figures are
the clock check's at ss, tt and ff. Macro pin slew is the worst of the 24
SRAM clock pins (``make clock-pins``).

================================= ============== ============== ============== ============== ==============
Figure                            release 1.2    trial A        trial B        rows           trial D
================================= ============== ============== ============== ============== ==============
tree builder's clk buffers        3,112          4,494          3,027          2,132 (both    2,238
                                                                               clocks)
setup at global route             -1.280 ns      -0.788 ns      -2.034 ns      +0.170 ns      +0.126 ns
setup, hold after the ECO stage   +0.120,        +0.085,        +0.281,        +0.288,        +0.292,
                                  +0.035 ns      +0.038 ns      +0.033 ns      +0.032 ns      +0.065 ns
read path after the ECO stage     +0.174 ns      not read       not read       +0.453 ns      +0.73 ns
ECO stage: cells placed, moved    4, all locked  5, 7           34, 6          not counted    4 and 4 pads,
aside                                                                                         0
clk buffers and inverters         3,220          4,497          3,132          2,127          2,248
clock gates, copies included      302            302            302            179            179
skew among the clk registers      1.214, 0.604,  1.098, 0.592,  1.123, 0.619,  0.823, 0.400,  1.060, 0.536,
                                  0.344 ns       0.367 ns       0.381 ns       0.252 ns       0.324 ns
mean insertion at ss              6.557 ns       6.468 ns       5.979 ns       6.204 ns       6.056 ns
SRAM pin offset at ss             -0.400 to      -0.363 to      -0.436 to      -0.310 to      -0.265 to
                                  +0.575 ns      +0.292 ns      +0.378 ns      +0.371 ns      +0.240 ns
SRAM pin offset at tt             -0.214 to      -0.201 to      -0.253 to      met            -0.148 to
                                  +0.326 ns      +0.147 ns      +0.184 ns                     +0.116 ns
SRAM pin offset at ff             -0.133 to      -0.133 to      -0.160 to      met            -0.097 to
                                  +0.190 ns      +0.083 ns      +0.098 ns                     +0.063 ns
macro pin slew, ss and tt         0.248,         0.119 ns,      0.120,         0.203 ns at    0.121,
                                  0.152 ns       not read       0.067 ns       ss or less     0.069 ns
sink slew, ss, tt, ff             0.248, 0.152,  0.199, 0.122,  0.210, 0.126,  0.203, 0.125,  0.204, 0.129,
                                  0.108 ns       0.089 ns       0.092 ns       0.092 ns       0.095 ns
power, flow estimate, final       220.87 mW      not run        219.73 mW      219.17 mW      220.87 mW
of which the clock network        33.58 mW       not run        33.05 mW       31.10 mW       32.62 mW
================================= ============== ============== ============== ============== ==============

Trial A moved every macro gate to the rows outside the keep-out at its
pin, 10 to 19 um from it, and the pins' slew fell to 0.110 to 0.119 ns at
ss. The tree builder, however, clustered the whole tree into smaller
leaves once some of its sinks stood beyond the last register (fan-outs of
1 to 9 against 14 to 21 before), and built 4,494 clock buffers against
3,112. Trial B kept the gates' clock inputs off the clock net while the
tree was built: 3,027 buffers, and the pins within -0.13 to +0.28 ns of
the mean on the tree stage's estimate. Routed, they moved by up to 0.52 ns
(review finding M1), and slot A bank 3's ``clk1`` read -0.436 ns at ss.
Trial B's ECO stage placed all 34 of its cells, 13 of them delay cells,
with 51 decap cells (1.9 pF) removed and 6 neighbours moved.

The entry rows alone, on release 1.2's tree, took the readout's gated
leaves from 1,436 buffers and 261 mm of wire to 480 buffers and 71 mm,
gave the read path +0.453 ns after the ECO stage and met the buffer, SRAM
offset and sink slew targets. Trial D joins them to trial B's tree stage
and the routed mend: the ECO stage padded four pins that routing had left
0.32 to 0.41 ns early, and every SRAM pin then lies within -0.265 to
+0.240 ns at ss. The read path gained another 0.28 ns. Its skew is 0.24 ns
worse than the rows' on release 1.2's tree, with the extremes now at slot
A's return stage (5.543 ns) and slot B bank 2's old word (6.604 ns), and
its clock power 1.5 mW higher, for the 24 gates' clock wires and pads.

Trial E, with the gates on the clock net, built 3,005 clock buffers and
spread the registers by 0.786 ns on the tree stage's estimate, against
2,238 and 0.462 ns in trial D, and was not routed.

On trial D's final design, ``signoff run --only slack,electrical,clocks``
passed all three (setup +0.292 ns, hold +0.065 ns), and ``make power``,
``make check-floorplan`` (16 passed) and the clock check (51 passed, 3
open once the met rows had left tb/pending) passed.

ECO legalization under stress
-----------------------------

The review's worst case (finding M2) puts a delay cell in front of each of
the 112 lane registers that have no run of 12 free sites within reach, on
trial B's routed database. With the changed stage the first attempt, at 10
um, failed on 21 cells, and the second, at 25 um, placed all 112 with 272
further decap cells (9.8 pF) removed. 58 cells gave way, three of them by
more than 60 um (at most 216 um, above the 20 um bound that legality
overrode).

What was not run
----------------

The sign-off command ran only its slack, electrical and clock checks, and
on trial D alone. Trial A's power and the rows' read path at global route
with the new tree were not measured. Trial C was not judged.
