r10 make signoff: SIGNOFF PASS
==============================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
5feaf4f: 52 min 21 s. The flow rebuilt the design from its sources to GDS,
the project's own checks passed (cell list on every checkpoint, floorplan,
scan shift through the eight chains of the routed netlist, the four-state
simulation, the equivalence proof RTL to synthesized to routed), and the
sign-off command ended with

::

    SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

record is not applicable because this run wrote runs/signoff.csv, which is
committed with it. Excerpts: ``r10_signoff.txt`` and ``r10_paths.txt`` (the
worst setup and hold path of each mode and corner), written by
``scripts/run_excerpts.py``. The layout picture is ``layout.png``.

Against run r09, the ECO stage routed the readout net whose clkbuf_8 could
not grow again within 1.3 times its bounding box, and grew seven drivers
judged against 0.71 ns; slews then passed and setup rose from +0.137 to
+0.354 ns, as the net had lain on the readout's read path.

=================================== =======================================
Figure (sign-off)                   r10
=================================== =======================================
synthesized cells                   52,993 (18,322 registers)
placed instances                    72,567, utilization 60.7%
setup WNS (func)                    +0.354 ns ss, +2.125 tt, +2.703 ff
hold WNS (func)                     +0.214 ns ss, +0.047 tt, +0.001 ff
mean clock arrival, clk             6.27 ns ss, 3.43 tt, 2.20 ff
mean clock arrival, ring_clk        6.48 ns ss, 3.57 tt, 2.30 ff
clock skew, port skew               1.10 ns, 0.33 ns (at most 0.5)
clock slew at registers             149 ps (at most 150)
wire length                         4.40 m, 641,023 vias, 0 router violations
power at tt, workload               241 mW (macros 110 mW, clock 35 mW)
static IR drop                      0.05%, supplies ideal at the met5 pins
DRC, LVS                            clean (SRAMs as the kit's black boxes)
coverage                            100% of lines, 99.4% of branches
mutants                             30 of 30, 20 of 20 in control
=================================== =======================================

Thin margins, left as they are: hold at ff +0.001 ns on an input register,
clock slew 149 ps of 150. sign-off's rtl check rests 61 of 56,416 compare
points (lane vote products) on 20,000 random cycles.
