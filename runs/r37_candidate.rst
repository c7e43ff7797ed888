r37 Candidate of release 1.7
============================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
33122bc and took 125 minutes, beside a CI dry run and the release run's
flow. Its final DEF is byte for byte run r36's (sha256 3eae5a97...), and
the sign-off command ended in **SIGNOFF PASS** (28 checks passed; lock,
frozen, rebuilt, levels, faults and record not applicable; the checkout lay
outside the project's folder, so the lock was not compared). The figures
that it recorded in its own copy of runs/signoff.csv are run r36's to the
last digit, and its worst paths (scripts/run_excerpts.py) are the same as
run r36's, so only runs/r37_signoff.txt is kept, less the lock line.

Every project check passed::

   PASS check-cells
   PASS check-floorplan
   PASS check-clocks, 51 passed, 0 failed, 3 open
   PASS scan-shift
   PASS xcheck
   PASS equiv
   PASS equiv-fault
   PASS equiv-fault-register
   PASS equiv-synth-fault-register
   PASS spare-report
   PASS spare-report-fault
   PASS check-power, 1 passed, 0 failed, 1 open
   PASS check-power-fault
   PASS power-breakdown
   PASS power-breakdown-fault
   PASS handoff
   PASS check-handoff
   PASS check-handoff-fault
   PASS check-pins
   PASS check-pins-fault

The open items are the clock check's skew at the three corners (0.972 ns
at ss) and the power check's clock network power (30.48 mW against 30),
both listed in tb/pending.

A CI dry run (``bash .ci/run`` with an empty HOME) on a clean checkout of
the release commit f0f629d ran beside this run and the release run r38:
41 of 41 steps passed in 41 min 35 s. An earlier dry run on commit c8b7be1,
beside run r35 and two other sign-off runs, took 43 min 36 s and failed
its timing step on run r35's slew.
