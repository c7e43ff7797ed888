r11 clock trunk trial
=====================

The plan's clock structure was tried on the placement of run r10 (commit
5feaf4f), with the constraints of commit 7cb6b3c, at the clock-tree stage, against the tree that the tree builder grows from the pin. The
distribution and its variants are in commit 05ea2c6 (``flow/clock_tree.tcl``
and the switches in ``flow/back.mk``). None was kept.

A ``buf_8`` trunk runs from the west pin along the middle of the band
(y = 631 um) to the middle of the block, and a binary distribution of equal
branches along the same line ends in eight taps, one in the middle of each
557 um column. Every register, clock gate and SRAM clock pin of a column
hangs on its tap. With a repeater every 446 um at most, 28 buffers carried
the clock to the taps:

::

    clock_trunk_5       1.752 ns   middle of the block, x = 2,231 um
    clock_branch_3_0_1  3.408 ns   tap 0, x = 282 um
    clock_branch_3_2_1  3.504 ns   tap 2, x = 1,396 um
    clock_branch_3_7_1  3.444 ns   tap 7, x = 4,178 um

The distribution itself met its plan: 4.2 mm in 3.36 to 3.50 ns at ss, with
every register pair sharing the trunk. What failed is the tree under the
taps. Asked for trees under given nets, the tree builder grew local trees of
6 to 14 levels and 2.0 to 4.1 ns for columns of 565 to 4,707 registers, and
it balanced no gated branch against the tap's other sinks:

::

    [INFO CTS-0901]  Latency 2781.1 - 2934.9 ps, skew 153.7 ps ... (tap 0, 569 sinks, depth 9)
    [INFO CTS-0901]  Latency 3661.2 - 3760.4 ps, skew 99.2 ps ...  (tap 1, 1,025 sinks, depth 12 to 13)
    [INFO CTS-0901]  Latency 2661.7 - 2876.5 ps, skew 214.7 ps ... (tap 3, 2,993 sinks, depth 7)

Variants, each at the clock-tree stage with the flow's estimates at ss:

============================================ ========= ======== ========= ==============
Variant                                      Mean      Skew     Hold      Outcome
                                             (ss)      (ss)     cells
============================================ ========= ======== ========= ==============
r10 tree from the pin                        6.31 ns   1.02 ns  211       reference
a: taps, gated trees listed with the taps    8.15 ns   3.86 ns  3,339     gated flops
                                                                          1.3 ns late
b: taps, gates copied every 200 um and       \-        \-       \-        gated flops'
sized to ``sdlclkp_4``, no gated trees                                    slew 0.8 to
                                                                          1.2 ns
c: as b with clusters of 24 in 100 um        \-        \-       \-        as b
d: trunk to the middle, builder from the     8.3 to    0.67 ns  \-        trunk buffered
pin                                          8.9 ns                       again, 24 to
                                                                          29 levels
e: taps, gated trees first, clusters of 24,  8.90 ns   1.55 ns  717       taps padded
taps padded to the latest (44 ``clkbuf_8``)                               with 44 cells
f: builder from the pin, SRAM clock pins     6.53 ns   0.49 ns  244       not kept,
on the nearest leaf, leaves built to                                      see below
0.22 ns of slew
g: builder from the pin, leaves built to     6.08 to   1.20 ns  \-        4,496 clock
0.20 ns of slew                              7.28 ns                      buffers, setup
                                                                          -0.41 ns at
                                                                          global route
============================================ ========= ======== ========= ==============

Skew is the tree builder's estimate for d, f and g and report_clock_skew's
for the reference, a and e. Variant e, the best of the trunk variants, was also
taken through the flow's global-route stage:

============================== =============== ===============
Global route, after repair     r10             variant e
============================== =============== ===============
setup WNS, TNS at ss           +0.175, 0       -0.385, -1.54
hold WNS at ss, tt, ff         +0.355, +0.125, -0.164, -0.148,
                               +0.058          -0.096
antenna violations             0               1
============================== =============== ===============

Variant e's tap padding shows the cause. Before padding, the balancing step
read the eight columns' mean arrivals from 4.49 to 6.12 ns, and the latest
column set the whole tree. After repair the mean came to 8.90 ns, so that
reading left part of the tree's delay out and the padding balanced the
columns only roughly. The trunk's common path saves the OCV charge on up to
3.4 ns of shared latency, about 0.34 ns on a setup path at ss with 5% early
and late derates, while the trees under the taps cost 1.8 to 2.6 ns more
mean insertion than the builder's own tree from the pin. The tree from the pin
is kept, and the specification's section Clock distribution gives the
reason.

Variant f was taken to the end of the flow. Its skew estimate of 0.49 ns did
not hold: on the routed design the clock check read 1.09 ns of skew at ss,
6.48 ns of mean insertion against 6.16 ns for run r10, 4,093 clock buffers
against 3,552, and 0.49 ns of slew at ss on one SRAM clock pin that hung 490
um from its leaf. Global routing ended with setup at -0.99 ns, on the
readout's read path, whose launching register was clocked 0.74 ns after its
capturing one. Sign-off's timing checks on its layout failed on hold
(-0.026 ns at ff) and on clock slew (246 ps at tt at that SRAM pin).

Not run: a trunk with taps in both macro rows, a mesh, and trees under the
taps built by the project's own script rather than the tree builder.
