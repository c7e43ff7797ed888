r04 protocol models
===================

``make model`` ran both Murphi models at commit e1e8f59, each with a
verifier built from its C with -O2 -mcx16 on two threads.

===================================== =========== ========= ===========
Model                                 States      Time      Result
===================================== =========== ========= ===========
slot lifecycle, four cell rows        33,398      under 1 s no error
slot lifecycle, three cell rows       about 2e4   under 1 s no error
bank pipeline, three columns          5,947,420   109 s     no error
===================================== =========== ========= ===========

A first bank model with saturating values, three columns and deltas of 0
and 1 had not finished after five minutes (235 million states on all
threads), so it was cut down: every operation adds 1 modulo 4 and the
columns form a scalarset. Saturation is left to the testbench.

Each rule that the models settled was then removed in a copy, and each copy
failed with the named assertion:

::

    fault bank_depth3 caught: read and write on one address in one cycle
    fault slot_no_sweep_credit caught: emission without a reservation
    fault slot_no_clean caught: first touch of row 0 or 1 on an unswept cell
    fault slot_no_finish caught: row left half emitted

No counterexample came from the models as they stand. The specification
(Protocol models) lists what they leave out.
