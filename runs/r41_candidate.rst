r41 Release 1.8 candidate: SIGNOFF PASS with the antenna margin
=================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
8896aad, in the project's folder, in about 105 minutes. The ECO stage wrote
the same DEF, byte for byte, as a trial of the stage on the same route
database before the commit (sha256 f30e6700...). The sign-off command ended
in **SIGNOFF PASS** with 29 checks passed, the lock checked, and frozen,
rebuilt, levels, faults and record not applicable. Every project check
passed, and so did the hand-off views, their checks and the pin contract's
check. The figures went into runs/signoff.csv, which the release commit
a7478f6 holds. runs/r41_signoff.txt and runs/r41_paths.txt hold the
excerpts.

The ECO stage::

   antenna nets at the first check: 0
   antenna nets at the last check: 0
   antenna nets within 5% of a limit: 139
   antenna nets within 5% of a limit after round 1: 25
   antenna nets within 5% of a limit after round 2: 15
   eco: 174 diodes for the antenna margin in 2 rounds, 15 nets still within it
   eco: rebuffer9668 sky130_fd_sc_hd__inv_2 -> sky130_fd_sc_hd__inv_4 for the slew at rebuffer16195/A
   eco: 1 cells grown and 9 nets routed again for slew, antenna pass
   antenna nets at the final check: 0

OpenROAD's verbose antenna report on the final DEF puts no pin over a limit
and the worst at 0.987 (``u_xbar.issue_delta[0][1][11]`` D, met4, 3,442.6
of 3,486.7), on a net that the slew pass routed again after the margin. 15
pins are at 0.97 of a limit or more and 18 at 0.95 or more. The clock net
that the GDS measurement named carries five diodes and reads 3,827
against 4,106.

Against release 1.7
-------------------

=================================== ======================== ========================
Figure                              release 1.7 (r36)        release 1.8 (r41)
=================================== ======================== ========================
setup WNS, func ss / tt / ff        +0.216 / +1.974 /        +0.179 / +2.028 /
                                    +2.611 ns                +2.639 ns
hold WNS, func ss / tt / ff         +0.196 / +0.120 /        +0.188 / +0.066 /
                                    +0.071 ns                +0.032 ns
antenna diodes                      79                       277
worst antenna pin, diode as         1.107 (clknet_9_2_0_clk) 0.987
diffusion (OpenROAD)
clk mean arrival ss / tt / ff       5.689 / 3.139 / 2.037 ns 5.707 / 3.149 / 2.042 ns
clk skew at ss (open)               0.972 ns                 1.111 ns
clk buffers and inverters           1,837                    1,839
sink slew at ss / tt / ff           0.198 / 0.125 / 0.093 ns 0.199 / 0.124 / 0.092 ns
power at tt                         218.31 mW                218.29 mW
clock network power at tt (open)    30.48 mW                 30.50 mW
utilization (sign-off)              60.81%                   60.82%
static IR drop VDD / VSS            0.041% / 0.044%          0.041% / 0.044%
=================================== ======================== ========================

Hold at ff lost 0.039 ns and setup at ss 0.037 ns, on the new routes and
the diodes' load. The skew rose by 0.139 ns: the latest register,
``u_xbar.g_held[0].held[0][12]`` at 6.297 ns, sits behind the leaf
``clkbuf_leaf_0__000854__copy1``, whose input reads 0.563 ns of slew at ss.
The placement and the clock tree stage's DEF are release 1.7's byte for
byte, so the change comes from routing. It was not analysed further.

CI
--

A dry run of ``bash .ci/run`` with an empty HOME on a clean checkout of
8896aad, beside this run, passed 41 of 41 steps in 39 min 6 s.

Not run
-------

No release run on the release commit a7478f6 was made. The GDS antenna
measurement with the cells' drawn gates was not run on this layout.
