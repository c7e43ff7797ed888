r18 power recovery trials
=========================

The power recovery of the specification (section Recovery, items P1 to P5)
was built in four trials, each taken from synthesis or from the clock-tree
stage through detailed routing, the ECO stage and the final views, and
judged by the flow's power estimate (``make power``, the workload simulated
on the stage's own netlist), the flow's timing, the project's clock check
and the cell counts against release 1.1's build (run r17, commit 1686f4a).
Trials 1 and 2 were full builds; trials 3 and 4 changed only the clock-tree
stage and were rebuilt from there.

* Trial 1: the plan as first written, with each macro port gated by its
  select alone.
* Trial 2: the plan after its review, with each macro port also clocked in
  the cycle after each access and throughout a reset (finding W1), the old
  word enabled without a new flop (W5), and two clock-tree changes: gates
  that drive a macro clock pin sized to ``sdlclkp_4`` (W2), and the ring
  tree's delay string aimed 0.35 ns ahead of the core tree's estimate.
* Trial 3: as trial 2, with the macro gates kept from the repairs.
* Trial 4: as trial 3, with a leaf that has one sink left uncopied by the
  leaf-slew step.
* Trial 5: as trial 4, with each macro gate moved beside its pin so that it
  drives the pin without a buffer, and a clock gate that drives registers
  grown by the leaf-slew step like a clock buffer.
* Trials 6 to 10: trial 4 with the gate growth of trial 5 (trial 6); with
  clock nets held to their length in the ECO stage's reroute (trial 7);
  with the ECO stage growing, after its reroutes, the driver of any clock
  net with a pin over 0.20 ns of slew at ss (trial 8, stopped because it
  grew 192 tree buffers) or of a net whose register or macro clock pins are
  over it (trial 9); and trial 9 with each buffer below a macro gate moved
  beside its pin (trial 10).

Results
-------

Power is the flow's estimate at tt over the workload, in sign-off's terms
with the 60 mW macro allowance; on release 1.1 it reads 241.60 mW on the
final database against sign-off's 241.07 mW, and 247.78 mW at global route.
Setup and hold are the flow's after the ECO stage; the clock figures are the
project's clock check on the final database at ss.

============================ ============ ============ ============ ============ ============
Figure                       release 1.1  trial 1      trial 2      trial 3      trial 4
============================ ============ ============ ============ ============ ============
power, global route          247.78 mW    216.79 mW    226.83 mW    226.40 mW    226.69 mW
power, final                 241.60 mW    211.40 mW    not run      220.79 mW    220.87 mW
setup WNS at global route,   +0.228 ns    +0.141 ns    -2.217 ns    -1.823 ns    -1.280 ns
ss
setup WNS, ss                +0.230 ns    +0.278 ns    +0.580 ns    +0.259 ns    +0.131 ns
hold WNS, ff                 +0.064 ns    +0.064 ns    +0.024 ns    +0.048 ns    +0.034 ns
registers                    18,322       18,332       18,346       18,346       18,346
clock gates (copies          228          300          302          302          302
included)
clock buffers on clk         3,585        3,484        3,107        3,230        3,220
clk insertion, ss            6.146 ns     6.557 ns     7.056 ns     6.584 ns     6.556 ns
skew, ss                     1.126 ns     1.104 ns     1.157 ns     0.985 ns     1.130 ns
SRAM clock pins from the     -0.355 to    -0.333 to    -0.402 to    -0.348 to    -0.401 to
mean, ss                     +0.272 ns    +0.291 ns    +0.464 ns    +1.389 ns    +0.578 ns
clock check failures         none         2 kinds      3 kinds      3 kinds      2 kinds
============================ ============ ============ ============ ============ ============

Trial 1 saved 30.2 mW on the final estimate, more than the plan's 25.0,
because the stopped clocks also stopped the data switching behind them.
Its macro gates, however, left a read port selected after its last read,
which the review showed to lose writes (W1): the wrappers' new assertion
fires in the ``gaps`` and ``workload`` runs on that RTL (``make
bench-held-row-fault``). Its clock check failed on the slew at one macro
clock pin (0.232 ns at ss, against 0.21), driven by an ``sdlclkp_1`` from
outside the keep-out, and on the ring tree's insertion (7.008 ns at ss,
against 6.8), because the ring string had been matched at the clock-tree
stage to a core tree that routing then sped up by 0.75 ns while the string
slowed.

Trial 2 kept the deselecting edges, which cost 8 mW of the macro saving
(the macro power at global route rose from 33.0 to 40.9 mW). The routed
repair took setup at ss from -2.217 ns at global route, on the readout's
read path (``read_select`` to ``main_entry``), to +0.580 ns. The macro
gates had been sized up before the tree was built and came out as
``sdlclkp_1`` again, sized down by the repairs, so the slew at a macro
pin (0.236 ns) and the SRAM offset (+0.464 ns) still failed, and the
core tree's mean arrival rose to 7.056 ns.

Trial 3 kept the macro gates from the repairs. The tree builder then put
a clock buffer under each of them, and the leaf-slew step copied that
one-sink leaf: the copy took the only sink and was legalized away from the
macro, leaving the original without load. A macro pin then saw 0.453 ns of
slew and 1.389 ns of offset. Trial 4 leaves such leaves uncopied.

Trial 5's routed design read 0.207 ns of sink slew at ss and 0.128 ns at
tt, inside the limits, but its routed hold missed by up to 0.051 ns at
about a hundred ends, and the ECO stage's 114 delay cells found no room
(DPL-0036). Its line-buffer write port still arrived 0.478 ns after the
mean at ss, so moving the macro gates was not kept.

Trial 6 repeated trial 4 to the byte, because no gate that drives registers
reached the leaf-slew threshold at the tree stage. The leaf that failed in
trials 4 and 6 (three registers of slot B's bank 2 return stage, under a
``clkbuf_4`` in the channel beside the macro) read 0.175 ns at ss after
routing and 0.351 ns after the ECO stage, whose reroute round two grown
cells took its net from 28 to 68 fF of wire. Holding the clock nets to
their length in that reroute (trial 7) changed nothing.

Trial 9 grew the two leaves whose registers read over 0.20 ns after the
ECO stage's reroutes, including the one of trials 4 and 6, and its routed
design is the release candidate's: setup +0.120 ns at ss and hold +0.035 ns
at ff after the ECO stage, no router or antenna violation, 3,220 clock
buffers and 302 clock gates, insertion 6.557 ns at ss and skew 1.214 ns.
Its clock check failed only on two targets at the macro pins: the line
buffer's write ports arrived up to 0.575 ns after the mean at ss, and slot
B bank 2's write clock pin saw 0.248 ns of slew (0.152 ns at tt), from the
buffer below its gate, which the tree builder had placed in the channel
across the macro from the pin. Trial 10 moved the 12 such buffers beside
their pins; its routed hold then missed by up to 0.010 ns at ff, and the ECO
stage's 40 delay cells found no room (DPL-0036). The two targets are listed
as open (tb/pending) with trial 9's figures. Sign-off's own slew check
judges the register clock pins, which read 140 ps at tt on trial 9's layout
(run r19), inside its 150 ps.

What was not run
----------------

The trials were judged by the flow's estimate and the project's clock
check; the sign-off command ran only on the release candidate (run r19).
The final power of trials 2, 9 and 10 was not estimated, because the next
trial was started on the same build; trial 9's layout up to the ECO stage
is trial 4's (trial 6 repeated it to the byte), whose final estimate was
220.87 mW.
