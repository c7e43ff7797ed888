r14 release 1.0: SIGNOFF PASS, record compared
==============================================

``make signoff`` on a clean checkout of the release commit 54d5a5e, without
``--record``: 48 min 35 s. The flow rebuilt the design from its sources to
GDS, every project check passed (cell list, floorplan, clock check, scan
shift, four-state simulation, equivalence), and the sign-off command ended
with

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

so every figure that run r13 recorded in runs/signoff.csv came out again.
``make handoff`` and ``make check-handoff`` passed on the same checkout.
The worst paths of every mode, corner and group are those of run r13 path
for path, so only the check excerpt ``r14_signoff.txt`` is kept; the paths
are in ``r13_paths.txt``.

Between b3cf12e (run r13) and 54d5a5e only runs/signoff.csv and records
changed. After 54d5a5e only records and documents changed.
