r15 designed clock distribution trials
======================================

Three designed distributions of ``clk`` were built on release 1.0's
placement (run r14, commit 54d5a5e), taken through the clock-tree stage,
global route and detailed route, and judged by the project's clock check
with the flow's extraction, against release 1.0's routed layout. The
distribution is ``flow/clock_tree.tcl`` of commit 6cc1f32, selected by
``CLOCK_STRUCTURE``; attempts A and B were built with earlier states of the
same script, and that commit holds the state of attempt C. None was kept.

What was built
--------------

Attempt A kept the designed lower levels (leaves of ``clkbuf_8`` within
65 fF, readout gates sized to ``sdlclkp_4`` and copied once for each group
of their leaves, first-level nodes) and let the tree builder build the tree
above them from the pin. Attempt B was the whole designed distribution: a
``buf_8`` trunk and binary branches to eight column ends, a tap for each
zone of a column, nodes grouped by load up to the tap, deep taps on legs
from higher branches and ``clkbuf_2`` pads at the earlier taps until every
tap's mean arrival lay within one pad of the latest. Attempt C changed
what attempt B's estimates and the review (K12) showed to be uneven:
equal-count node levels, first-level nodes of ``clkbuf_4`` to match the
gates' delay, a gate as a leaf where it can drive one leaf's registers,
legs for far taps and a smaller size for cells early inside a tap. A
variant of C (C2) used lighter leaves and nodes (40 and 50 fF).

Results
-------

Release 1.0 is run r14's routed layout; A stopped at the clock-tree stage
(the builder's own figures there); B, C and C2 are their routed layouts
before the ECO stage. Setup and hold are the flow's at route, and hold
cells those of the clock-tree stage's repair.

============================ ============ ============ ============ ============ ============
Figure                       release 1.0  A            B            C            C2
============================ ============ ============ ============ ============ ============
clk insertion, ss            6.146 ns     8.0 to 9.2   5.901 ns     6.127 ns     6.072 ns
clk insertion, tt / ff       3.365 /      not built    3.195 /      3.321 /      3.289 /
                             2.168 ns                  2.042 ns     2.108 ns     2.088 ns
skew, ss                     1.126 ns     1.18 ns      1.139 ns     2.014 ns     1.772 ns
skew, tt / ff                0.600 /      not built    0.615 /      1.031 /      0.921 /
                             0.349 ns                  0.369 ns     0.599 ns     0.523 ns
levels                       12 to 17     not counted  11 to 20     12 to 20     13 to 20
clock buffers on clk         3,585        about 2,950  2,354        2,490        3,797
clock gates                  228          326          454          353          612
routed clock wire            515.9 mm     not routed   481.5 mm     495.1 mm     510.1 mm
clock power, tt              36.0 mW      not built    about 33 mW  not          not
                             (sign-off)                (estimate)   estimated    estimated
setup WNS, ss                +0.230 ns    +0.277 ns    +0.057 ns    +0.201 ns    +0.235 ns
                                          (tree)
hold WNS, ff                 +0.064 ns    +0.051 ns    -0.028 ns    -0.139 ns    +0.044 ns
                                          (tree)
hold cells at the tree       158          913          283          700          471
============================ ============ ============ ============ ============ ============

Attempt B's power is estimated from its routed clock capacitance (9.8 pF of
buffer inputs, 481.5 mm of wire at 0.16 pF per mm, 35.8 pF of sink pins)
and release 1.0's internal power per buffer, in sign-off's terms; no trial
was taken to sign-off.

Cause
-----

Attempt A: the builder padded every branch to the slowest pre-built one::

    [INFO CTS-0901]  Latency 8033.9 - 9218.1 ps, skew 1184.1 ps, largest slew at a register 245.6 ps

Attempt B: the taps had been padded to within 0.17 ns of each other on the
placement's estimates, and came out 0.72 ns apart once routed (mean 5.38 ns
under ``clock_tap_6_middle_0`` against 6.10 ns under
``clock_tap_2_south_0``), while the spread inside the lanes' and readout's
taps reached 0.6 to 1.0 ns::

    TAP clock_tap_2_middle_0     regs  1676 min 5.404 mean 5.827 max 6.398 spread 0.994
    TAP clock_tap_3_middle_0     regs  3597 min 5.589 mean 6.046 max 6.334 spread 0.745
    TAP clock_tap_6_middle_0     regs   931 min 5.309 mean 5.384 max 5.631 spread 0.321

The early branches were nodes and leaves with one or two light loads (0.34
ns and 0.20 ns stages), the late ones nodes of 0.18 pF (0.69 ns) and gates
of 86 fF (0.77 ns). A leaf that took in the far ``clk1`` pin of bank 4
reached 0.52 ns of slew at ss, the port registers of bank 0's edge channel
came out 0.44 ns early, and the ECO stage found no room for its hold cells
(DPL-0036).

Attempt C: equal-count levels and sizing evened the stages on the
placement's estimates only partly (spread 1.16 ns at the tree stage against
0.52 ns for release 1.0, measured the same way), and on the routed layout
the readout's sparse gated leaves, which run round the crowded gap, reached
0.34 ns of slew at ss and arrived up to 1.2 ns after the mean::

    FAIL skew clk ss: 2.014 ns (at most 0.6 ns), from u_slot_a.u_bank1.write_col[7]$_DFF_P_/CLK at 5.298 ns
         to u_readout.g_entry[2].entry_data[47]$_DFF_P_/CLK at 7.312 ns
    FAIL sink_slew clk ss: 0.343 ns at u_readout.g_entry[9].entry_data[32]$_DFF_P_/CLK (at most 0.21 ns)

Lighter leaves and nodes (C2) cut the skew to 1.77 ns at the cost of more
buffers than release 1.0.

Decision
--------

No attempt beat release 1.0 on skew with fewer buffers and timing closed,
so the tree builder's tree from the pin stays (commit d638c19). What limits
a designed distribution here is the readout: each entry's registers are one
in 32 of the gap's, so its gated leaves are sparse, about 5 registers
each, and once routed through the gap they are slow. An entry-row placement
of the readout (review K13) is the step that would change this.

The clock check now holds the analysis's targets and reports skew and the
buffer count of the standing tree as open. On release 1.0's layout it gives
48 passed, 0 failed and 6 open (skew 1.126, 0.600 and 0.349 ns and 3,585
buffers at ss, tt and ff). Listing a figure that is met as open fails the
check: with ``CLOCK_OPEN="skew clk buffers clk levels clk"`` on the same
layout it ends with ``FAIL open list: levels of clk is listed as open but
met at every corner``.

Not checked
-----------

No trial went through the ECO stage to a final layout or to sign-off, and
no trial's power was measured. The trials ran with the constraints of
commit 7f97abd.
