r24 release 1.3: SIGNOFF PASS, record compared
==============================================

``make signoff`` on a clean checkout of the release commit ef06c95, without
``--record``: 54 min to the end of the sign-off command, 63 min in all. The
flow rebuilt the design from its sources to GDS, every project check passed
(cell list, floorplan, the clock check with 51 passed, 0 failed and 3 open,
scan shift, four-state simulation, equivalence), and the sign-off command
ended with

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

so every figure that run r23 recorded in runs/signoff.csv came out again.
The power check (1 passed, 1 open), the power breakdown, both fault cases,
``make handoff``, ``make check-handoff`` and ``make check-handoff-fault``
passed on the same checkout. The final DEF is byte for byte that of run r23
(and of trial D of run r22), and the worst paths equal run r23's but for
their title line, so only the check excerpt ``r24_signoff.txt`` is kept;
the paths are in ``r23_paths.txt``.

Between 36075fa (run r23) and ef06c95, ``make handoff-groups`` was added,
which writes a table and changes no view, runs/signoff.csv took run r23's
figures, and records and documents changed.
