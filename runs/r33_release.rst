r33 Release 1.6
===============

``make signoff`` ran on a clean checkout of the release commit 6c131e7, the
candidate 5b41809 with runs/signoff.csv as run r32 recorded it and the CI
lanes of commit 3258ff4. It rebuilt release 1.5's layout and ECO 2 on top
of it, and both final DEFs are byte for byte run r32's (md5 65f9cdf4... and
462d7e43...). The sign-off command ended in **SIGNOFF PASS** for both
configurations, with each configuration's record compared against the
rows of runs/signoff.csv (run r30's for the base, run r32's for the ECO)::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tideway_hog: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 479 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tideway_hog_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Every project check passed on both configurations: the cell list, the
floorplan check, the clock check (51 passed, 0 failed, 3 open, on each),
the scan shift and four-state simulations, the equivalence proofs and their
fault cases, the patched testbench on release 1.5's RTL, the spare reports
and their fault cases, the GDS layer comparison and its fault case, the
power checks and breakdown, and the hand-off views, their checks and the
pin contract's check on both abstracts. The worst paths are those of run
r32 to the last digit, so only the sign-off excerpts are kept
(runs/r33_signoff.txt for the ECO, runs/r33_base_signoff.txt for the base).
The run took 94 minutes.

A dry run of CI (``bash .ci/run`` with an empty HOME) on another clean
checkout of the release commit, beside this run, passed 54 of 54 steps in
26 min 24 s.

The lock check reads not applicable in a clean checkout that has no locked
copy beside it, and its line is left out of the excerpts. ``signoff lock``
on the working checkout passes (``LOCK PASS``).
