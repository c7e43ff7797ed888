r23 release 1.3 candidate: SIGNOFF PASS
=======================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
36075fa, whose flow is trial D of run r22: 55 min to the end of the
sign-off command. The flow rebuilt the design from its sources to GDS, with
a final DEF byte for byte that of trial D, the project's own checks passed
(cell list on every checkpoint, floorplan, the clock check with 51 passed,
0 failed and 3 open, scan shift through the eight chains, four-state
simulation, equivalence proof RTL to synthesized to routed), the sign-off
command ended with

::

    SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and then the power check (1 passed, 1 open: clock power), its fault case,
the power breakdown and its fault case, ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fault`` passed on the same
checkout. record is not applicable because this run wrote
runs/signoff.csv. Excerpts: ``r23_signoff.txt`` and ``r23_paths.txt``
(``scripts/run_excerpts.py``). Pictures: ``layout.png`` and
``clock_tree.png``. A dry run of ``bash .ci/run`` with an empty HOME on
another clean checkout of the same commit, beside this run, passed all 34
steps in 22 min 50 s.

The ECO stage found four hold or slew ends to mend and placed their cells
without moving a neighbour, and padded four SRAM clock pins that routing
had left 0.32 to 0.41 ns early at ss. The room beside the macros on the
routed design (``make eco-room``) is 25 to 98% free within 40 um of every
macro edge, and the fullest windows are again the band edges of the three
macros nearest the lanes (30 to 36% free).

Against run r19
~~~~~~~~~~~~~~~

Clock figures are the project's clock check on the flow's extraction; WNS,
insertion, power and IR are sign-off's.

=================================== =========================== ===========================
Figure                              r19 (fe53715), release 1.2  r23 (36075fa)
=================================== =========================== ===========================
power at tt, workload               220.60 mW                   220.57 mW
of which registers                  57.58 mW                    57.63 mW
of which logic                      14.61 mW                    14.59 mW
of which repair buffers             13.92 mW                    14.76 mW
of which clock network              33.57 mW                    32.62 mW
of which macros (views, allowance)  40.93 + 60.00 mW            40.97 + 60.00 mW
readout, crossbar, each lane        1.45, 16.96, 8.08 mW        1.62, 17.87, 8.07 to 8.14 mW
setup WNS func (ss, tt, ff)         +0.120, +2.013, +2.630 ns   +0.292, +2.146, +2.737 ns
setup WNS shift (ss, tt, ff)        +7.458, +8.597, +9.121 ns   +7.463, +8.564, +9.070 ns
hold WNS func and shift (ss, tt,    +0.199, +0.096, +0.034 ns   +0.249, +0.138, +0.065 ns
ff)
cells synthesized, placed           52,427, 72,735              52,427, 71,843
clock gates, copies included        302                         179
clock buffers, clk                  3,220                       2,248
levels, port to register            13 to 19                    12 to 18
mean insertion, clk (ss, tt, ff)    6.56, 3.58, 2.30 ns         6.05, 3.32, 2.14 ns
mean insertion, ring_clk            6.12, 3.37, 2.18 ns         5.75, 3.16, 2.04 ns
skew among clk registers            1.214, 0.604, 0.344 ns      1.060, 0.536, 0.324 ns
SRAM clock pin offset, ss           -0.400 to +0.575 ns         -0.265 to +0.240 ns
SRAM clock pin offset, tt           -0.214 to +0.326 ns         -0.148 to +0.116 ns
SRAM clock pin offset, ff           -0.133 to +0.190 ns         -0.097 to +0.063 ns
sink slew, clk (ss, tt, ff)         0.248, 0.152, 0.108 ns      0.204, 0.129, 0.095 ns
clock-pin slew at tt (sign-off)     140.0 ps                    128.7 ps
ECO stage cells                     2 grown, 2 clock leaves     4 nets routed again, 4
                                                                macro pin pads
decap cells                         27,584, 1.1 nF              27,159, 1.1 nF
utilization, routed                 61.0%                       60.8%
static IR drop (VDD, VSS)           0.041%, 0.044%              0.041%, 0.044%
=================================== =========================== ===========================

Each SRAM clock pin, slew and offset from the registers' mean arrival (r19
6.557 ns at ss and 3.607 at tt, r23 6.056 and 3.316), from ``make
clock-pins`` on each layout, in ns:

===================== =============== =============== ================= =================
SRAM clock pin        r19 slew ss, tt r23 slew ss, tt r19 offset ss, tt r23 offset ss, tt
===================== =============== =============== ================= =================
u_linebuf.u_lb0/clk0  0.196, 0.121    0.111, 0.061    +0.575, +0.326    -0.240, -0.121
u_linebuf.u_lb0/clk1  0.232, 0.144    0.117, 0.064    +0.352, +0.160    +0.149, +0.064
u_linebuf.u_lb1/clk0  0.195, 0.112    0.110, 0.060    +0.410, +0.177    +0.240, +0.106
u_linebuf.u_lb1/clk1  0.142, 0.087    0.115, 0.063    +0.212, +0.102    +0.056, +0.008
u_slot_a.u_bank0/clk0 0.192, 0.117    0.118, 0.064    +0.021, +0.022    -0.145, -0.077
u_slot_a.u_bank0/clk1 0.122, 0.067    0.115, 0.063    +0.172, +0.100    -0.139, -0.086
u_slot_a.u_bank1/clk0 0.173, 0.096    0.115, 0.063    +0.119, +0.068    -0.108, -0.070
u_slot_a.u_bank1/clk1 0.194, 0.109    0.111, 0.061    +0.063, +0.027    -0.247, -0.134
u_slot_a.u_bank2/clk0 0.114, 0.062    0.113, 0.062    +0.154, +0.070    -0.144, -0.073
u_slot_a.u_bank2/clk1 0.128, 0.070    0.113, 0.062    -0.222, -0.113    -0.168, -0.098
u_slot_a.u_bank3/clk0 0.163, 0.091    0.113, 0.062    -0.138, -0.068    -0.137, -0.078
u_slot_a.u_bank3/clk1 0.137, 0.082    0.112, 0.061    -0.307, -0.174    -0.152, -0.084
u_slot_a.u_bank4/clk0 0.173, 0.096    0.112, 0.061    -0.305, -0.176    -0.265, -0.148
u_slot_a.u_bank4/clk1 0.173, 0.107    0.115, 0.065    -0.341, -0.191    -0.087, -0.045
u_slot_b.u_bank0/clk0 0.221, 0.136    0.121, 0.069    +0.175, +0.102    -0.079, -0.058
u_slot_b.u_bank0/clk1 0.164, 0.091    0.119, 0.066    +0.056, +0.035    -0.175, -0.108
u_slot_b.u_bank1/clk0 0.226, 0.138    0.117, 0.066    +0.113, +0.063    -0.238, -0.127
u_slot_b.u_bank1/clk1 0.116, 0.063    0.114, 0.062    +0.104, +0.062    -0.165, -0.109
u_slot_b.u_bank2/clk0 0.248, 0.152    0.117, 0.064    +0.140, +0.079    -0.074, -0.045
u_slot_b.u_bank2/clk1 0.216, 0.125    0.118, 0.065    +0.508, +0.252    +0.235, +0.116
u_slot_b.u_bank3/clk0 0.195, 0.118    0.119, 0.066    -0.047, -0.034    -0.179, -0.100
u_slot_b.u_bank3/clk1 0.161, 0.089    0.114, 0.062    -0.400, -0.214    -0.140, -0.076
u_slot_b.u_bank4/clk0 0.220, 0.134    0.121, 0.066    -0.322, -0.177    -0.136, -0.074
u_slot_b.u_bank4/clk1 0.157, 0.097    0.114, 0.062    -0.337, -0.182    -0.213, -0.117
===================== =============== =============== ================= =================

Every pin's gate now stands 8 to 19 um from it and drives it directly.
The clock check's remaining open figure is the skew among the registers,
1.060 ns at ss, from slot A's return stage to slot B bank 2's old word, and
the power check's is the clock power, 32.62 mW against the aim of 30.

What was not run
~~~~~~~~~~~~~~~~

Power and IR were measured at tt only. The timing models cover mode
``func`` only.
