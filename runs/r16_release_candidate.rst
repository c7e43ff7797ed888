r16 release 1.1 candidate: SIGNOFF PASS
=======================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
7d4999c: 66 min. The flow rebuilt the design from its sources to GDS, the
project's own checks passed (cell list on every checkpoint, floorplan, the
clock check with 48 passed and 6 open, scan shift through the eight chains,
four-state simulation, equivalence proof RTL to synthesized to routed), the
sign-off command ended with

::

    SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make handoff`` and ``make check-handoff`` passed on the same checkout.
record is not applicable because this run wrote runs/signoff.csv, whose
figures came out equal to run r13's. Excerpts: ``r16_signoff.txt`` and
``r16_paths.txt`` (``scripts/run_excerpts.py``). Pictures: ``layout.png``
and ``clock_tree.png``.

What changed since release 1.0: chain 7's scan ports are timed on
``ring_clk`` in mode ``shift``, stages are keyed on content, the list of
open items moved to tb/pending, the clock check holds the targets of the
designed distribution's analysis, and the clock-tree and global-route
stages report the registers' arrival. The clock tree is release 1.0's,
since no designed distribution beat it (run r15). None of these changes
moved the layout: the final DEF is byte for byte that of run r14, and every
sign-off figure but the run times equals run r14's.

Against run r13
~~~~~~~~~~~~~~~

Clock figures are the clock check's on the flow's extraction, mean insertion
and WNS are sign-off's, clock wire is scripts/clock_sinks.tcl's on the final
layout.

=================================== =========================== ===========================
Figure                              r13 (b3cf12e)               r16 (7d4999c)
=================================== =========================== ===========================
mean insertion, clk                 6.14, 3.37, 2.17 ns         6.14, 3.37, 2.17 ns
mean insertion, ring_clk            6.44, 3.54, 2.29 ns         6.44, 3.54, 2.29 ns
skew among clk registers            1.126, 0.600, 0.349 ns      1.126, 0.600, 0.349 ns,
                                                                open against 0.6, 0.33,
                                                                0.21 ns
SRAM clock pin offset (ss, tt, ff)  -0.355 to +0.272,           the same
                                    -0.167 to +0.156,
                                    -0.114 to +0.077 ns
port registers from the mean        0.220, 0.125, 0.079 ns      the same
levels, clk                         12 to 17                    12 to 17 (at most 21)
clock buffers, clk                  3,585 and 33 leaf copies    3,585, open against 2,400
clock wire, both clocks             515.9 mm                    515.9 mm
clock power at tt                   36.0 mW                     36.0 mW
total power at tt, workload         241.1 mW                    241.1 mW
setup WNS func (ss, tt, ff)         +0.233, +2.157, +2.780 ns   +0.233, +2.157, +2.780 ns
setup WNS shift (ss, tt, ff)        +7.581, +8.676, +9.159 ns   +7.581, +8.676, +9.159 ns
worst shift path on clk, ss         +14.944 ns, to              +16.448 ns, ``hist_tready``
                                    ``scan_out[7]``             to a readout entry
hold WNS func and shift (ss, tt,    +0.216, +0.104, +0.067 ns   +0.216, +0.104, +0.067 ns
ff)
hold cells at the clock-tree stage  158                         158
decap cells                         27,671 (1.1 nF)             27,671 (1.1 nF)
utilization (sign-off)              60.6%                       60.6%
static IR drop, VDD                 0.051%                      0.051%
=================================== =========================== ===========================

Figures at ss, tt and ff where three are given. The shift WNS is the reset's
``set_max_delay`` path in both runs; the change shows on the worst path of
the ``clk`` group in ``shift``, which in run r13 ended at ``scan_out[7]``
against ``clk`` and now ends inside the core, since chain 7's ports are on
``ring_clk``. The skew and the buffer count are the figures that the clock
check reports as open.

Not checked: power and IR at ss and ff (sign-off runs them at tt), and
density in DRC, which the sign-off command does not check.
