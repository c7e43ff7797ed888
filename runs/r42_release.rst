r42 Release 1.8
===============

``make signoff`` ran on a clean checkout of the release commit a7478f6, in
the project's own folder beside the locked limits, in 77 minutes on an
otherwise idle machine but for the GDS step of r41's layout at its start.
It rebuilt run r41's final DEF byte for byte (sha256 73ae368b...) and ended
in **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults
not applicable), with the lock checked (3 of 3) and the record compared
with runs/signoff.csv (17 of 17 figures). Every project check passed, the
clock check with 51 passed, 0 failed and 3 open and the power check with 1
passed and 1 open, and so did the hand-off views, their checks and the pin
contract's check. runs/r42_signoff.txt holds the sign-off excerpt. The
worst paths that scripts/run_excerpts.py took from this run are those of
runs/r41_paths.txt, line for line, so no second copy is kept.

CI
--

CI's own run of ``bash .ci/run`` for commit af89056, which differs from
8896aad only in documents, run records, runs/signoff.csv and tb/pending,
passed in 1,637 s (27 min 17 s).

Not run
-------

The GDS antenna measurement with the cells' drawn gates was not run on
this layout.
