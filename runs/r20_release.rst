r20 release 1.2: SIGNOFF PASS, record compared
==============================================

``make signoff`` on a clean checkout of the release commit c20f4ab, without
``--record``: 54 min to the end of the sign-off command. The flow rebuilt
the design from its sources to GDS, every project check passed (cell list,
floorplan, the clock check with 42 passed, 0 failed and 12 open, scan
shift, four-state simulation, equivalence), and the sign-off command ended
with

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

so every figure that run r19 recorded in runs/signoff.csv came out again.
The power check (1 passed, 1 open), the power breakdown, both fault cases,
``make handoff``, ``make check-handoff`` and ``make check-handoff-fault``
passed on the same checkout. The final DEF is byte for byte that of run r19
(and of trial 9 of run r18), so only the check excerpt ``r20_signoff.txt``
is kept; the paths are in ``r19_paths.txt``.

Between fe53715 (run r19) and c20f4ab the clock check's fault case was made
to judge with no open list, runs/signoff.csv took run r19's figures, and
records and documents changed. After c20f4ab only records and documents
changed. ``bash .ci/run`` on a clean checkout of b1469f0, whose files equal
c20f4ab's but for runs/signoff.csv and the specification, passed all 34
steps of ``make ci`` in 26 min 35 s with an empty HOME, while run r19's
``make signoff`` ran on the same machine.
