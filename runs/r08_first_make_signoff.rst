r08 first make signoff from a clean checkout
============================================

``make signoff`` on a clean checkout of commit e79a25b rebuilt the design
from its sources to GDS, ran the project's own checks and then every check
of the sign-off command, both modes and all three corners, with
``--record``. It took 59 min 41 s: the flow about 15 minutes on eight
threads, the sign-off command 41 minutes on six cores. Excerpts:
``r08_signoff.txt`` (each check and its failing items) and ``r08_paths.txt``
(the worst setup and hold path of each mode and corner), both written by
``scripts/run_excerpts.py``.

Verdict: SIGNOFF OPEN, 27 checks passed, the two open ones as the pending
list held them:

::

    OPEN  electrical   slew/func/ss_100C_1v60: 9 pins over; worst load_slew24886/A 1.141 ns (at most 0.75)
    OPEN  slack        hold/func/ff_n40C_1v95: -0.005621 ns, pix_tdata[26] to u_pix_in.spare_data[26]/D;
                       1 of 37348 endpoints miss

antenna, clocks (port skew 0.33 ns of 0.5), drc (0 violations), lvs,
routing, power, ir, equiv and rtl passed. Of the project's own checks, the
cell list on every checkpoint, the floorplan check, the scan shift through
all eight chains and the four-state simulation passed; the equivalence of
the routed netlist with the RTL failed as no answer (exit 2): the repairs
after routing had rebuilt the lanes' arithmetic and the readout's clock
gates had been copied. Commit d080a0b compares the layout netlist with the
synthesized one instead, which equiv-synth proves equal to the RTL.

The two open items led to commit 93752a6, which mends them in the ECO
stage cell by cell.
