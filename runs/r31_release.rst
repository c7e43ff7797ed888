r31 Release 1.5
===============

``make signoff`` ran on a clean checkout of the release commit 1c9cbc7, the
candidate a005d89 with runs/signoff.csv as run r30 recorded it and the
documents. Its final DEF is byte for byte run r30's. The sign-off command
ended in **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and
faults not applicable), with the record compared::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every project check passed: the cell list, the floorplan check, the clock
check (51 passed, 0 failed, 3 open), the scan shift and four-state
simulations, the equivalence proofs and their three fault cases, the spare
report and its fault case, the power check and breakdown with their fault
cases, ``make handoff``, ``make check-handoff``, ``make check-handoff-fault``, ``make check-pins`` and ``make check-pins-fault``. The worst paths of every mode, corner and group are those
of run r30 to the last digit, so only the sign-off excerpt is kept
(runs/r31_signoff.txt). The run took 77 minutes.

A dry run of CI, ``bash .ci/run`` with an empty HOME on another clean
checkout of the release commit, ran beside it on the same machine and ended
``40 passed, 0 failed`` in 26 min 33 s. Its final DEF is also run r30's.
The slowest steps were the mutants (345 s), detailed routing (344 s) and
sign-off's timing checks on the routed design (341 s).
