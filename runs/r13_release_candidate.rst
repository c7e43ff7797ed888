r13 release candidate: SIGNOFF PASS
===================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
b3cf12e: 57 min 25 s. The flow rebuilt the design from its sources to GDS,
the project's own checks passed (cell list on every checkpoint, floorplan,
clock check, scan shift through the eight chains, four-state simulation,
equivalence proof RTL to synthesized to routed), the sign-off command ended
with

::

    SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and ``make handoff`` and ``make check-handoff`` passed on the same checkout,
with the hand-off views timed on their own within 0.0 ps of sign-off's WNS at
each corner. record is not applicable because this run wrote
runs/signoff.csv. Excerpts: ``r13_signoff.txt`` and ``r13_paths.txt``
(``scripts/run_excerpts.py``). Pictures: ``layout.png`` and
``clock_tree.png``. The same commit passed all 34 steps of ``make ci`` on
another clean checkout in 35 min 34 s.

The layout is run r12's flow with every port buffer kept from the repairs,
and it came out as the working build of that commit had predicted it:
setup at global route -1.143 ns before repair, and the same final figures.

Against run r10
~~~~~~~~~~~~~~~

Clock figures are the clock check's on the flow's extraction, mean insertion
and WNS are sign-off's. Run r10's clock figures are the clock check run on
run r10's layout.

=================================== =========================== ===========================
Figure                              r10 (5feaf4f)               r13 (b3cf12e)
=================================== =========================== ===========================
mean insertion, clk                 6.27, 3.43, 2.20 ns         6.14, 3.37, 2.17 ns
mean insertion, ring_clk            6.48, 3.57, 2.30 ns         6.44, 3.54, 2.29 ns
skew among clk registers            1.007, 0.513, 0.293 ns      1.126, 0.600, 0.349 ns
SRAM clock pin offset at ss         -0.296 to +0.323 ns         -0.355 to +0.272 ns
port registers from the mean, ss    0.33 ns                     0.22 ns
levels, clk                         12 to 17                    12 to 17
clock buffers, clk                  3,552                       3,585 and 33 leaf copies
clock slew at registers, tt         149.4 ps                    120.7 ps
clock power at tt                   35.2 mW                     36.0 mW
total power at tt, workload         240.6 mW                    241.1 mW
setup WNS func (ss, tt, ff)         +0.354, +2.125, +2.703 ns   +0.233, +2.157, +2.780 ns
setup WNS shift (ss, tt, ff)        +7.527, +8.638, +9.135 ns   +7.581, +8.676, +9.159 ns
hold WNS func and shift (ss, tt,    +0.214, +0.047, +0.001 ns   +0.216, +0.104, +0.067 ns
ff)
hold cells at the clock-tree stage  211                         158
decap cells                         0                           27,671 (1.1 nF)
utilization (sign-off)              60.7%                       60.6%
static IR drop, VDD                 0.051%                      0.051%
=================================== =========================== ===========================

Figures at ss, tt and ff where three are given. The clock figures improve
where they were thin: slew at the registers has 29 ps to the limit where it
had 1 ps, and hold at ff has 67 ps where it had 1 ps. Setup at ss fell by
0.12 ns to +0.233 ns on the crossbar's pair sums, and the skew grew by
0.12 ns at ss with the harder-driven leaves. Hold at ff rose partly because
the port delays now count from the mean itself (run r12). The utilization
that sign-off reports leaves the decap cells out.

The flow's own WNS at the end of the ECO stage was +0.230 ns setup at ss and
+0.064 ns hold at ff, against sign-off's +0.233 and +0.067 ns: the gaps are
those of run r12, within the flow's rounding and a few picoseconds.

Not checked: power and IR at ss and ff (sign-off runs them at tt), and
density in DRC, which the sign-off command does not check.
