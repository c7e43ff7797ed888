r27 release 1.4
===============

``make signoff`` on a clean checkout of the release commit b2d4d26, which
is the candidate 243dea0 with runs/signoff.csv as run r26 recorded it,
rebuilt release 1.3's database and the ECO, and signed off both
configurations side by side with their records compared.

::

  PASS eco1-check-cells
  PASS eco1-check-clocks, 51 passed, 0 failed, 3 open
  PASS eco1-scan-shift
  PASS eco1-equiv
  PASS  frozen       8 of 8 items passed, 489 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tideway_hog_eco1: 31 passed; not applicable: rebuilt, levels, faults
  PASS handoff
  PASS check-handoff
  PASS check-handoff-fault
  failed: none

Every project check of both configurations passed (the clock checks with
clk's three open figures, the power checks with the clock power open), as
did the power breakdown and the hand-off checks of both releases' views,
the comparison of the two abstracts among them. The full lines are in
r27_signoff.txt.

Both final DEFs are byte for byte those of run r26: release 1.3's is run
r23's, and the ECO's that of trial 8 of run r25. The figures therefore equal
run r26's, and the record check compared them for both configurations.
The run took 89 minutes, to the end of the hand-off checks, with nothing
else on the machine for most of it.
