r39 Antennas on release 1.7's GDS: the diode's gate area and the margin
=========================================================================

An antenna measurement on release 1.7's GDS, with the metal and gates that
the cells and macros draw, found one net over the technology LEF's limit,
which sign-off's antenna check had passed::

   clkbuf_10_11_0_clk/A (net clknet_9_2_0_clk): 3813 on met4, against 3410

Release 1.7's final DEF was rebuilt for this run with ``make gds`` on
commit 0aa01d6 (sha256 3eae5a97..., as in runs r36 to r38). The net runs
from ``clkbuf_9_2_0_clk`` (clkbuf_8) to ``clkbuf_10_11_0_clk`` (clkbuf_4)
with 499.9 um of met4 and 70.6 um of met3, and carries one diode,
``ANTENNA_127``, that the global route's repair put there.

Cause
-----

OpenROAD's checker, which sign-off uses, listed the diode's pin as a gate.
The kit's LEF gives ``diode_2`` an ``ANTENNAGATEAREA`` of 0.4347 um2 next to
its diffusion area of the same size, and the cell draws no gate. With that
area added to the clkbuf_4's 0.213 um2 the met4 ratio read 1,242 against
3,410. With the line removed from the cell list's LEF (commit 4170182) the
same DEF reads:

================================ ==================== ==========================
Check on release 1.7's final DEF kit's diode view     diode as diffusion alone
================================ ==================== ==========================
OpenROAD, clknet_9_2_0_clk, met4 1,241.6 of 3,410.0   3,775.6 of 3,410.0
OpenROAD, nets over a limit      0                    9
router's check, nets             0                    11
================================ ==================== ==========================

The nine nets are clknet_9_2_0_clk, net10296, net11434, net12619, net16751
and net17388 (SRAM address pins), net16877, net16933 and net4344, all on
met4, between 0.4% and 10.7% over. The GDS measurement named the first
alone. It read that net 1.0% above OpenROAD's 3,775.6, and the others
below their limits, so the two differ in both directions by a few percent.

Release 1.7's layout holds 79 diodes. The README's "no diode added" was
wrong.

First layout with the new view
------------------------------

Every stage was redone with the new view, with release 1.7's ECO stage and
its antenna check moved to the final wires. The global route's repair found
342 violations and added 136 diodes, 58 repeaters and 28 load gates
(release 1.7: 132, 56 and 28). The final DEF holds 91 diodes. The clock net
got four, and reads 3,801.1 against 3,931.7 (0.967 of its limit). The ECO
stage's check found no net over a limit, before or after the clock passes.

``signoff run signoff/tideway_hog.toml -j 8`` on this layout, in a copy of
the checkout and build folder, ended in **SIGNOFF PASS** (29 passed; lock,
frozen, rebuilt, levels and faults not applicable), with setup +0.189 ns,
hold +0.037 ns and 218.25 mW. Its antenna check read the new view.

Margin
------

The ECO stage then needed a margin below the limits, since the GDS read the
clock net 1% above OpenROAD. Two trials of the stage ran on the route
stage's database, each in a folder of its own.

Trial A used the router's own repair with ``-ratio_margin 5 -diode_only``.
It found 142 nets and added 106 diodes, and the router added 13 more while
routing them. OpenROAD's check still put 37 pins within 3% of a limit, the
worst at 0.999, a met3 island into three gates that no diffusion joins
below met4 (limit 400). The clock net stayed at 0.967, because the
router's check judges differently.

Trial B, the stage of commit 6e019fa, judges the margin by OpenROAD's check
against a copy of the technology LEF whose antenna ratios are 5% lower, and
puts a diode at each pin that it names. The fractions below are OpenROAD's
ratio over the limit for every pin and layer, from its verbose report.

================================= =============== =============== ===============
Figure                            first layout    trial A         trial B
================================= =============== =============== ===============
diodes in the final DEF           91              222             277
worst pin, fraction of its limit  1.000 (400.0    0.999           0.977
                                  of 400)
pins at 0.99 of a limit or more   16              5               0
pins at 0.97 of a limit or more   82              37              12
pins at 0.95 of a limit or more   149             68              15
pins at 0.90 of a limit or more   277             204             161
setup at ss, flow's extraction    +0.188 ns       +0.187 ns       +0.175 ns
hold at ff, flow's extraction     +0.037 ns       +0.037 ns       +0.030 ns
router violations                 0               0               0
================================= =============== =============== ===============

Trial B found 139 nets within 5% and added 174 diodes in two rounds. The 15
nets that stay within 5% lie between 0.962 and 0.977 of their limits: six
SRAM inputs, whose 0.06 um2 of gate is the views' assumption, five slew
buffers and four other cells, each on met3 or met4.

Not checked
-----------

The GDS measurement itself was not run here, so the new layout's standing
in it rests on OpenROAD's check and the margin. The first layout's sign-off
stands for its own layout only. Trial B's stage is that of the first
candidate, run r40, which failed on slew, and the candidate run r41 signs
off its mended form.
