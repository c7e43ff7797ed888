r38 Release 1.7
===============

``make signoff`` ran on a clean checkout of the release commit f0f629d, in
the project's own folder beside the locked limits, beside two CI dry runs.
It rebuilt the final DEF of runs r36 and r37 byte for byte (sha256
3eae5a97...) and ended in **SIGNOFF PASS** (30 checks passed; frozen,
rebuilt, levels and faults not applicable), with the lock checked (3 of 3)
and the record compared with runs/signoff.csv (17 of 17 figures). Every
project check passed, the clock check with 51 passed, 0 failed and 3 open
and the power check with 1 passed and 1 open, and so did the hand-off
views, their checks and the pin contract's check. runs/r38_signoff.txt
holds the sign-off excerpt; its worst paths are runs r36's.

A CI dry run (``bash .ci/run`` with an empty HOME) on a clean checkout of
commit cbaca50 ran beside this run's sign-off: 41 of 41 steps passed in 50
min 36 s. Its ECO stage took longer than run r34's on a quieter machine,
and no dry run was made on an idle machine, so the 30-minute aim was not
shown for release 1.7.
