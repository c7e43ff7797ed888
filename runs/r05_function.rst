r05 mutants and coverage
========================

Sign-off's function checks were run from a clean checkout of commit
3354b22: mutants by the CI command, coverage and the gate-level simulation
separately on the same checkout and its CI build.

::

    PASS  bench        16 of 16 items passed, 33 s
    all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    lines pass 100 % (at least 90), 798 of 798 covered
    branches pass 99.379 % (at least 90), 320 of 322 covered

An earlier draw at commit 0e8bc98 left two survivors: bit 1 of the
control's count of unused first-touch reservations stuck at 1, and
``u_pix_in.spare_user`` stuck at 0. The testbench's malformed run got a
case in which a start of frame waits in the skid buffer's spare entry behind
a held line 5, and the random run mixes sizes, gaps, back-pressure and
malformed frames. Both mutants are caught since. The two branches not
covered are the ``else`` arms at lines 283 and 288 of ``hog_ctrl.sv``.

The twelve runs take 12.6 s of simulation together. The gate-level
simulation passed every run on the synthesized netlist and on the placed
netlist, each from three random starts and from all ones:

::

    PASS  coverage     3 of 3 items passed, 42 s
    gatesim            24 of 25 items passed, 198 s
            fail pending/*: nothing fails under the pending row tideway_hog:gatesim: remove the row

The pending row was removed. On a netlist of the RTL before r02 the same
check had failed the backpressure run, for the reason in r02.
