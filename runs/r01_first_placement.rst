r01 first placement
===================

The complete RTL was synthesized on the restricted views at ss_100C_1v60 and
taken through the floorplan, the scan swap and placement, from a clean
checkout of commit 3354b22 by the CI command.

Synthesis gave 52,901 cells, 18,295 of them registers, and 0.62 mm2 of cell
area. This is below the planned 85,000 cells, and LANES stays at 4, the
only value that the RTL implements and the nearest to the plan. The outline
follows from 55% utilization at aspect 3.5: 4,461 x 1,275 um (5.68 mm2), a
little smaller than the plan's 4,800 x 1,372 because the cell area is
smaller.

::

    cells 52901
    registers 18295
    worst slack max 0.330
    tns max 0.000
    [INFO DPL-0009] Utilization: 59.9%
    PASS utilization: 59.4% (cells 867054 um2, macros 2476202 um2, core 5630738 um2), from 55% to 65%
    floorplan check: 12 passed, 0 failed

The worst path is one CORDIC iteration in a lane, a chain of eight full
adders from ``u_lane3.cordic_x[29]`` to ``u_lane3.cordic_y[50]``:

::

    0.807  cordic_x[29] clock to Q (sdfxtp_1)
    6.857  seventh fa_1 carry out
    8.893  data arrival time
    9.223  data required time (10 ns less 0.3 ns uncertainty and 0.477 ns setup)
    0.330  slack (MET)

The next paths are the lane's gain multiply (+0.42 ns), the crossbar's bin
adders from ``u_lane*.bin_stage`` (+0.43 ns) and the lane's fraction product
(+0.47 ns). The target at placement (within 5% of the period, better than
-0.5 ns) is met with no RTL change. The margin is thin for the clock tree and
the wires still to come, so the CORDIC iteration and the crossbar's bin
adders are the first candidates for an extra stage.

The early sign-off run (constraints, exceptions, taps) passed, and the
equivalence check proved the placed netlist with scan flops equal to the
RTL with ``scan_en`` held at 0. Not run: clock tree, routing, extraction.

=================== =============
Figure              r01
=================== =============
cells               52,901
registers           18,295
setup WNS           +0.330 ns
setup TNS           0
placed utilization  59.4%
die                 5.68 mm2, aspect 3.500
=================== =============
