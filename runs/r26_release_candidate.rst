r26 release 1.4 candidate: ECO 1, ring node revision 1
======================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 243dea0
rebuilt release 1.3's database from its sources to GDS, ran the ECO stage on
its final database, and signed off both configurations side by side. It took
96 minutes in all. The base's final DEF is byte for byte run r23's, and the ECO's
final DEF byte for byte that of trial 8 of run r25.

A first attempt on commit df0eae4 stopped its own project checks at the ECO's
cell list, because the rules that name the patched synthesis were read after
that check's rule, so on a clean checkout its netlist was missing. Its two
sign-off runs had passed every check up to DRC when it was stopped to give
this run the machine. Commit 243dea0 reads those rules first.

::

  PASS eco1-check-cells
  PASS eco1-check-floorplan
  PASS eco1-check-clocks, 51 passed, 0 failed, 3 open
  PASS eco1-scan-shift
  PASS eco1-xcheck
  PASS eco1-equiv
  PASS eco1-equiv-fault
  PASS  frozen       8 of 8 items passed, 512 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF PASS tideway_hog: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS tideway_hog_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed for both (the clock checks with clk's three
open figures, the power checks with the clock power open), and so did the
power breakdown, ``make handoff``, ``make check-handoff`` with the abstract
comparison, and ``make check-handoff-fault``. The full lines are in
r26_signoff.txt, and the worst paths of each configuration in r26_paths.txt
and r26_eco1_paths.txt.

Frozen figures against the ECO's targets
----------------------------------------

Sign-off's frozen check compared the ECO's final layout with release 1.3's
final DEF. Ports, pins, pin order, outline, placement, the clock tree and the
logic passed, with the 16 scratch flops, the 16 response registers and the
status receiver's ``word[15]`` (whose scan input now comes from the last
scratch flop) excepted by name, and no except name unused.

=================== ================================== ==========
Figure              Target (specification)             Measured
=================== ================================== ==========
cells added         61, and at most 8 delay cells      61
cells removed       0 (fill cells are not counted)     0
cells resized       0                                  0
cells moved         0                                  0
nets rerouted       at most 250                        162
=================== ================================== ==========

The stage lifted the fill in the ring node's box around each legalization,
and 141 fill cells under the new cells stayed out. 78 fill cells of the
ECO's own name fill the gaps beside them. Seven decode and load gates grew
within their families for slew and capacitance. No delay cell was needed:
the worst hold on the new ends was +0.263 ns on the extracted wires.

Before and after
----------------

Release 1.3 is run r23's layout, rebuilt by this run with the same final
DEF and the same sign-off figures. Slacks are sign-off's, clock figures the
project's clock check, and the ring port slacks the hand-off check's own
timing of every port of the block.

======================================= ================ ================
Figure                                  release 1.3      release 1.4
======================================= ================ ================
setup, func, ss / tt / ff (ns)          +0.292 / +2.146  +0.292 / +2.146
                                        / +2.737         / +2.737
hold, func, ss / tt / ff (ns)           +0.249 / +0.138  +0.249 / +0.138
                                        / +0.065         / +0.065
setup, shift, ss / tt / ff (ns)         +7.463 / +8.564  +7.462 / +8.566
                                        / +9.070         / +9.071
hold, shift, ss / tt / ff (ns)          +0.249 / +0.138  +0.249 / +0.138
                                        / +0.065         / +0.065
``ring_clk`` insertion, ss / tt / ff    5.749 / 3.161 /  5.768 / 3.171 /
(ns, sign-off's mean arrival)           2.044            2.051
``ring_clk`` skew, ss / tt / ff (ns)    0.014 / 0.009 /  0.015 / 0.009 /
                                        0.006            0.006
``ring_clk`` sink slew at ss (ns)       0.127            0.142
chain 7 (flops)                         106              122
registers                               18,346           18,362
power at tt over the workload (mW)      220.57           220.49
clock network power at tt (mW)          32.62            32.62
utilization (cells and macros over      60.79%           60.80%
the core)
ring input ports, worst setup at ss /   12.028 / +0.710  11.098 / +0.704
worst hold at ff (ns)
ring output ports, worst setup at ss /  16.131 / +0.444  16.114 / +0.440
worst hold at ff (ns)
======================================= ================ ================

The worst setup and hold paths of every mode and corner are release 1.3's
paths, or in mode ``func`` at ff a pixel input path 0.1 ps from it, and
the shift-mode setup paths into the reset synchronizers moved by up to
2.4 ps. The ring input ports lose 0.93 ns of setup at ss, because the flit
data now also pass through the decode and the load gates into the scratch
flops, and keep more than 11 ns. The ring clock arrives 19 ps later on
average at ss, because eight of its nine leaves were routed again with two
more sinks each. Power is the ECO's workload run, which differs from
release 1.3's only in the ring traffic of the patched testbench.

Noted
-----

* The mutant draws of sign-off, seed 1 (this run) and seed 2 (a probe on
  trial 8's build), took no mutant from the new lines of the ring node. The
  faults that the testbench's writer planted by hand in a copy of the
  patched ring node (no ring reset, a core reset that clears scratch, a
  first write lost after the ring reset, a four-bit address decode, a late
  read, a write that also sets enable) were each caught; those copies were
  not kept. The seed-2 probe left two survivors in release 1.3's code
  (``u_slot_a.stage1_col[21]`` inverted, and the row-0 slot after an
  abandoned frame in the pixel input), which are listed.
* Sign-off's rtl check rests 67 of 56,560 compare points of the ECO's
  netlist on random simulation, as it rests 64 of release 1.3's.
