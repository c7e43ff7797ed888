r17 release 1.1: SIGNOFF PASS, record compared
==============================================

``make signoff`` on a clean checkout of the release commit 1686f4a, without
``--record``: 59 min. The flow rebuilt the design from its sources to GDS,
every project check passed (cell list, floorplan, the clock check with 48
passed, 0 failed and 6 open, scan shift, four-state simulation,
equivalence), and the sign-off command ended with

::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tideway_hog: 30 passed; not applicable: frozen, rebuilt, levels, faults

so every figure that run r16 recorded in runs/signoff.csv came out again.
``make handoff`` and ``make check-handoff`` passed on the same checkout. The
final DEF is byte for byte that of run r16, so only the check excerpt
``r17_signoff.txt`` is kept; the paths are in ``r16_paths.txt``.

Between 7d4999c (run r16) and 1686f4a the records, the documents and the
line that ``make signoff`` prints for the clock check changed. After 1686f4a
only records and documents changed. ``bash .ci/run`` on a clean checkout of
ff07b80 (this record's commit, which differs from 1686f4a in records and
documents only) with an empty HOME passed all 34 steps of ``make ci`` in 40
minutes. On the candidate's checkout of run r16, with its build kept,
``make ci`` passed all 34 steps in 11 minutes, its flow stages reused
through their content keys.
