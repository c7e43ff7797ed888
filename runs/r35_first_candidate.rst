r35 First candidate of release 1.7
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
1cc4685, with the ECO stage's leaf copy of run r34. Its final DEF was byte
for byte that of run r34's second ECO stage (sha256 efcd3801...). Every
project check that ran before the sign-off command passed, the clock check
with 51 passed, 0 failed and 3 open. The sign-off command failed one check::

   FAIL  electrical   17 of 19 items passed, 835 s
           fail slew/func/ss_100C_1v60: 5 pins over; worst load_slew20853/A 0.9112 ns (at most 0.75), _048234_/X 0.9101 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 5 pins over; worst load_slew20853/A 0.9112 ns (at most 0.75), _048234_/X 0.9101 ns (at most 0.75)

The run was stopped in DRC, after 26 checks had reported. Every other one
passed: lock, design, size, structure, bench, equiv, coverage, crossings,
grid, antenna, placement, parasitics, slack, power, corners, macros,
routing, exceptions, constrained, clocks, sdc, gatesim, ir, mutants, rtl
and lvs. The hand-off views were not written. A CI dry run on commit
c8b7be1, whose layout is the same, was started beside it and fails its
timing step on the same check.

The ECO stage's own report showed the same nets, which had not been read
before the run::

   load_slew20853/A                        0.75    0.92   -0.17 (VIOLATED)
   _048234_/X                              0.75    0.91   -0.16 (VIOLATED)
   _048602_/X                              0.75    0.77   -0.02 (VIOLATED)

Cause and fix
-------------

Both nets belong to the crossbar's merge logic. Their drivers (an
``and2_2`` and an ``a21o_2``) are unchanged, and run r34's first ECO stage
had them within the limit. The leaf copies of the new clock pass are
legalized among logic cells that may give way, and nine of them moved, up
to 25.1 um (``rebuffer4843``). The reroutes that followed took these two
nets the long way (``_011918_`` from 0.040 to 0.101 pF), and nothing after
the clock passes read the slew of data nets again.

The ECO stage (commit 33122bc) now reads the slew at ECO_SLEW_TARGET once
more after the last clock pass, and grows a driver over it within its
family or routes its net again within a length near its bounding box, as
its first pass does::

   eco: _048234_ (sky130_fd_sc_hd__and2_2) can't grow; its net _011521_ is routed again within 265 um
   eco: _048602_ (sky130_fd_sc_hd__a21o_2) can't grow; its net _011918_ is routed again within 192 um

================================ ================ ================
Figure, ECO stage's own timer    run r35          with the fix
================================ ================ ================
setup WNS, func ss               +0.101 ns        +0.215 ns
hold WNS, func ss / ff           +0.199 / +0.064  +0.196 / +0.064
pins over the slew target        5                0
clock check                      51 passed,       51 passed,
                                 0 failed, 3 open 0 failed, 3 open
================================ ================ ================
