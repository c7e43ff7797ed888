r19 release 1.2 candidate: SIGNOFF PASS
=======================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
fe53715, whose layout is trial 9 of the power recovery (run r18): 55 min
to the end of the sign-off command. The flow rebuilt the design from its
sources to GDS, the project's own checks passed (cell list on every
checkpoint, floorplan, the clock check with 42 passed, 0 failed and 12
open, scan shift through the eight chains, four-state simulation,
equivalence proof RTL to synthesized to routed), the sign-off command ended
with

::

    SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and then the power check (1 passed, 1 open: clock power), its fault case,
the power breakdown and its fault case, ``make handoff``, ``make
check-handoff`` and ``make check-handoff-fault`` passed on the same
checkout. record is not applicable because this run wrote
runs/signoff.csv. Excerpts: ``r19_signoff.txt`` and ``r19_paths.txt``
(``scripts/run_excerpts.py``). Pictures: ``layout.png`` and
``clock_tree.png``.

The power check of the sign-off command reads 220.6 mW at tt over the
workload, against 241.1 mW in release 1.1 (run r16) and the recovery plan's
aim of 225 mW. ``make power-breakdown`` on this run's instance table sums to
the same figure.

Against run r16
~~~~~~~~~~~~~~~

Clock figures are the project's clock check on the flow's extraction; WNS,
insertion, power and IR are sign-off's.

=================================== =========================== ===========================
Figure                              r16 (7d4999c), release 1.1  r19 (fe53715)
=================================== =========================== ===========================
power at tt, workload               241.07 mW                   220.60 mW
of which registers                  64.81 mW                    57.58 mW
of which logic                      13.90 mW                    14.61 mW
of which repair buffers             16.60 mW                    13.92 mW
of which clock network              35.97 mW                    33.57 mW
of which macros (views, allowance)  49.79 + 60.00 mW            40.93 + 60.00 mW
internal, switching, leakage        130.66, 50.28, 0.13 mW      113.67, 46.80, 0.13 mW
line buffer, each bank, each slot   15.00, 5.81, 4.34 mW        11.73, 5.15, 2.28 mW
readout, crossbar, each lane        4.11, 18.15, 8.09 mW        1.45, 16.96, 8.08 mW
setup WNS func (ss, tt, ff)         +0.233, +2.157, +2.780 ns   +0.120, +2.013, +2.630 ns
setup WNS shift (ss, tt, ff)        +7.581, +8.676, +9.159 ns   +7.458, +8.597, +9.121 ns
hold WNS func and shift (ss, tt,    +0.216, +0.104, +0.067 ns   +0.199, +0.096, +0.034 ns
ff)
cells synthesized, placed           52,993, 71,287              52,427, 72,735
registers, of them gated            18,322, 5,152               18,346, 7,013
clock gates, copies included        228                         302
clock buffers, clk                  3,585                       3,220
mean insertion, clk                 6.14, 3.37, 2.17 ns         6.56, 3.58, 2.30 ns
mean insertion, ring_clk            6.44, 3.54, 2.29 ns         6.12, 3.37, 2.18 ns
skew among clk registers            1.126, 0.600, 0.349 ns      1.214, 0.604, 0.344 ns
SRAM clock pin offset (ss)          -0.355 to +0.272 ns         -0.400 to +0.575 ns
sink slew, clk (ss, tt)             0.199, 0.121 ns             0.248, 0.152 ns (a macro pin)
clock slew at registers, tt         120.7 ps (sign-off)         140.0 ps (sign-off)
hold cells at the clock-tree stage  158                         277
decap cells                         27,671 (1.1 nF)             27,584 (1.1 nF)
utilization (sign-off)              60.6%                       61.0%
static IR drop, VDD and VSS         0.051%, 0.044%              0.041%, 0.044%
=================================== =========================== ===========================

Figures at ss, tt and ff where three are given. The worst setup path at ss
now runs from slot B's emission valid bit into a readout entry, and the
worst hold path at ff is in the line buffer's read registers. The macro
gates put a gate level, and on 12 of the 24 macro pins a buffer, between
the tree and the macro, and the tree builder balanced the gated branches
against the rest, so the mean insertion rose by 0.41 ns at ss. The
line buffer's write ports still arrive 0.575 ns after the mean at ss and
one bank's write clock pin sees 0.248 ns of slew; both targets of the
project's clock check are listed as open in tb/pending with these figures,
beside the skew, buffer count and clock power of release 1.1. The ring
tree now arrives 0.43 ns before the core tree at ss, where release 1.1's
arrived 0.29 ns after it; both lie inside the insertion target.

Not checked: power and IR at ss and ff (sign-off runs them at tt), and
density in DRC, which the sign-off command does not check.
