r40 First candidate of release 1.8: a slew miss after the antenna margin
==========================================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
6e019fa, beside a CI dry run (``bash .ci/run`` with an empty HOME) on
another clean checkout of the same commit. Both built the same final DEF
(sha256 57831b9e...). CI failed its timing step after 36 min 36 s, with 40
of 41 steps passed, and the sign-off command of this run failed the same
check::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 3 pins over; worst rebuffer16195/A 0.8074 ns (at most 0.75), _048594_/B2 0.8073 ns (at most 0.75)
           fail slew/shift/ss_100C_1v60: 3 pins over; worst rebuffer16195/A 0.8074 ns (at most 0.75), _048594_/B2 0.8073 ns (at most 0.75)

The ECO stage's own report at its end showed the same three pins at 0.81
ns. It was not read before the run was started.

Cause
-----

The net ``net9668`` runs from ``rebuffer9668`` (inv_2) to ``_048594_/B2``
and ``rebuffer16195/A``. Trial B of run r39 and this run's ECO stage routed
it with 214.9 um of met4 and 114.5 um of met3, where the first layout of
run r39 had 23.1 um and 2.3 um. The antenna margin's diodes made room
beside them by freeing the logic cells nearby, the nets of the cells that
gave way were routed again, and this one came out the long way. The
stage's slew pass ran before the margin and did not see it.

Fix
---

The slew pass is now a procedure that runs after the clock passes, as
before, and again after the margin's diodes, and OpenROAD's antenna check
with its rerouting rounds follows it on the final wires (commit 8896aad,
signed off by run r41).

Other checks
------------

The run went on to its end (about 80 minutes): the sign-off command ended
in SIGNOFF FAIL with 28 checks passed, electrical alone failed, and the
lock was checked. Every other check passed, antenna, DRC and LVS with the
277 diodes among them (DRC took 2,118 s), and so did every project check,
the hand-off views, their checks and the pin contract's check. The clock
check gave 51 passed, 0 failed and 3 open, and the run's figures were
setup +0.175 ns, hold +0.030 ns and 218.29 mW. The figures that
``--record`` wrote into that checkout's runs/signoff.csv were not kept.
