r36 Sign-off of release 1.7's layout, figures recorded
======================================================

The ECO stage of commit 33122bc, with the slew pass after the clock passes
(run r35), was run on run r34's routed database in a copy of that build
folder, in which every committed file of 33122bc was laid over the old
ones. Only the ECO stage and the final stage were redone, because no other
stage's key had changed. ``signoff run signoff/tideway_hog.toml -j 6
--record`` then ran on that layout and ended in **SIGNOFF PASS** (28 checks
passed; lock, frozen, rebuilt, levels, faults and record not applicable).
The lock check is not applicable there because the build copy does not sit
beside the locked limits, and the release run r38 checks it. The figures
went into runs/signoff.csv, which the release commit f0f629d holds.
runs/r36_signoff.txt and runs/r36_paths.txt hold the excerpts, less the
lock line, which names a folder outside the project.

The candidate run r37 (``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of 33122bc) rebuilt the final DEF of this run byte for byte
(sha256 3eae5a97...), so the project checks, pictures and hand-off figures
of the documents are measured on either run's layout.

The ECO stage::

   eco: clkbuf_leaf_534_clk copied for 0.209 ns of clock slew, 10 of 19 sinks moved to clkbuf_leaf_534_clk_eco_copy
   eco: 5 clock leaves grown or copied
   eco: 8 clock buffers in front of macro gates, 18 nets routed again
   eco: 320 port registers, 0 late leaves and 1 early registers, 1 mended
   eco: 1 clock leaves grown or copied
   eco: _048234_ (sky130_fd_sc_hd__and2_2) can't grow; its net _011521_ is routed again within 265 um
   eco: _048602_ (sky130_fd_sc_hd__a21o_2) can't grow; its net _011918_ is routed again within 192 um

Against release 1.6
-------------------

=================================== ======================== ========================
Figure                              release 1.6 (r32, r33)   release 1.7 (r36)
=================================== ======================== ========================
setup WNS, func ss / tt / ff        +0.219 / +1.938 /        +0.216 / +1.974 /
                                    +2.579 ns                +2.611 ns
setup WNS, shift ss                 +7.286 ns                +7.417 ns
hold WNS, func ss / tt / ff         +0.208 / +0.064 /        +0.196 / +0.120 /
                                    +0.030 ns                +0.071 ns
clk mean arrival ss / tt / ff       6.265 / 3.446 / 2.213 ns 5.689 / 3.139 / 2.037 ns
ring_clk mean arrival ss            5.807 ns                 5.622 ns
clk skew at ss (open)               1.122 ns                 0.972 ns
clk buffers and inverters           2,331                    1,837
sink slew at ss / tt / ff           0.204 / 0.123 / 0.091 ns 0.198 / 0.125 / 0.093 ns
SRAM clock pins from the mean, ss   -0.299 to +0.265 ns      -0.299 to +0.272 ns
worst port register from the mean   +0.333 ns                -0.337 ns
power at tt                         220.31 mW                218.31 mW
clock network power at tt (open)    31.98 mW                 30.48 mW
utilization (sign-off)              60.99%                   60.81%
synthesized cells (sign-off)        52,363                   52,447
scan chains                         7 of 2,605 or 2,606,     the same
                                    chain 7 of 123
static IR drop VDD / VSS            0.041% / 0.044%          0.041% / 0.044%
spare cells                         1,794 in 138 islands,    1,794 in 138 islands,
                                    11 used by the ECO       1.65%, every type within
                                                             188.6 um
=================================== ======================== ========================

The tree lost 494 buffers and 0.58 ns of insertion at ss against release
1.6's. The tree stage, its settings and the floorplan are release 1.5's,
so the change comes from the new netlist's placement: the global placement
of a netlist that differs by some eighty cells is a new placement. The
skew and the clock power are still open, by less.

Function
--------

bench 16 of 16 and gatesim 24 of 24 (every run on the synthesized and the
final netlist from four starts) with run ``malformed``'s busy reads, equiv
6 of 6, rtl 7 of 7, coverage 99.76% of lines and 99.10% of branches,
mutants 30 of 30 and 20 of 20. The default draw put no mutant on the new
busy line. Three changes were made by hand to that line, each in a copy of
the RTL. With the testbench of commit 19a3284, run ``malformed`` caught
the wait term removed and the take term removed, and the take term without
Enable survived every run. The testbench of commit c8b7be1 catches it, and
``make bench-busy-fault`` keeps two of them: release 1.6's term (both
terms removed) and the take term without Enable.
