r25 ECO stage trials for ring node revision 1
=============================================

The ECO stage (specification, section Ring node revision 1) was run eight
times on release 1.3's final database, the build of commit ef06c95 whose
final DEF equals run r23's. Each trial was judged by the stage's own report
(``build/eco1/final/eco1.txt``) and, from trial 2 on, by the project's clock
check on the stage's extraction. Sign-off's frozen check ran three times on
trial 5's layout while its keep list was settled, and the whole ECO
configuration once.

Trials
------

* Trial 1 stopped in the taps. ``bufinv_8`` was not taken as a repeater, so
  10 of the 33 flit bits were tapped 500 to 881 um from the node, and the
  trace of chain 7 stopped at a ``clkinv_4`` (review finding E2).
* Trial 2 ran through. Each scratch flop took the leaf whose driver was
  nearest, with the flop left where its data put it, up to 96 um from that
  driver. Hold was estimated on the placement before routing, which put
  four delay cells in front of scratch D pins that the extracted design did
  not need. The new flops were named with plain brackets, unlike every other
  register (finding E1), and the second legalization left the first new
  cells locked, so the DEF marked them FIXED.
* Trial 3 put each scratch flop among the sinks of its leaf, held the
  rerouted leaves to 1.3 times their bounding box plus 20 um as the flow's
  global route does, and checked hold after routing on the extracted wires.
* Trial 4 stopped in its report, which looked the flops' arrivals up by
  the wrong name form.
* Trial 5 is trial 3 with escaped register names, nets named apart from the
  cells (a net and a cell of one name stopped sign-off's netlist reader in
  the first frozen check), and the report mended.
* The whole ECO configuration on trial 5 passed but for electrical (and
  record, which had no row yet): sign-off read 2.2 ns of slew at ss on the
  loads of the write decode, a ``nor3b_1`` that drove the three load and
  hold gates at drive 4, and 43 fF on its output, with ten pins over in
  all. The stage had not judged the new nets' slew and capacitance.
* Trials 6 to 8 grow each new cell whose net breaks a limit. Trial 6
  started the load and hold gates at drive 4, and the write decode still
  read 0.73 ns at its largest size. Trial 7 started every new cell at drive
  1 and grew six of them, in ten steps, before routing, but the one that
  grew on the extracted wires found no room once the fill was back
  (DPL-0036). Trial 8 lifts the fill around every legalization and puts
  back what no new cell covers. This is the candidate's stage.

================================= ============== ============== ============== ============== ==============
Figure                            release 1.3    trial 2        trial 3        trial 5        trial 8
================================= ============== ============== ============== ============== ==============
new cells                         \-             61 and 4 delay 61             61             61, 7 grown
                                                 cells
ring_clk insertion at ss          5.748 ns       5.809 ns       5.768 ns       5.768 ns       5.767 ns
ring_clk skew at ss, tt, ff       0.014, 0.009,  0.068, 0.042,  0.015, 0.009,  0.015, 0.009,  0.015, 0.009,
                                  0.006 ns       0.028 ns       0.006 ns       0.006 ns       0.006 ns
ring_clk sink slew at ss, tt      0.127,         0.210,         0.141,         0.141,         not read
                                  0.080 ns       0.132 ns       0.089 ns       0.089 ns
                                                 (FAIL at tt)
worst hold on the new ends        \-             +0.220 ns      +0.275 ns      +0.275 ns      +0.263 ns
setup at ss, hold at ff           +0.292,        +0.292,        +0.292,        +0.292,        +0.292,
                                  +0.065 ns      +0.065 ns      +0.065 ns      +0.065 ns      +0.065 ns
nets routed again by the stage    \-             126            127            127            127 and 4
router violations                 \-             0              0              0              0
fill cells removed, added         \-             130, 54        130, 66        130, 66        141, 78
sign-off electrical               \-             not run        not run        FAIL, 10 pins  PASS, 19 of 19
                                                                               over at ss
sign-off frozen: nets rerouted    \-             not run        not run        168            162
================================= ============== ============== ============== ============== ==============

Release 1.3's clock figures are run r23's. The other columns are the
project's clock check on each trial's extraction (trials 2 to 5), the
stage's own timing and arrivals (trial 8), and sign-off.

Trial 5's taps all lie within 34.8 um of the ring registers' mean
position, five of them inverted. Its scratch flops arrive at 5.763 to
5.776 ns at ss against the mean of 5.768 ns, and chain 7 takes them between
the status receiver's ``word[14]`` and ``word[15]``.

Frozen check
------------

``signoff run signoff/tideway_hog_eco1.toml --only frozen`` on trial 5:

* with ports, pins, pin order, outline, placement and clock tree kept, only
  the clock tree failed, on the 16 scratch flops as added sinks;
* with logic kept as well and the scratch flops excepted, logic failed on
  the 16 response registers' D inputs and on the status receiver's
  ``word[15]``, whose scan input now comes from the last scratch flop;
* with those 17 registers excepted by name, every kept item passed.

::

  pass placement: 0 changes
  pass clock_tree: 0 changes
  pass listed: 0 frozen.except names that match no change
  figures: cells_added=61 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=168

The check counts no fill cell. The router moved 41 nets beside the 127
that the stage routed again.

Project checks and proofs on trial 5
------------------------------------

These ran on trial 5, whose netlist differs from trial 8's only in the
sizes of seven decode and load gates. Run r26 repeats them on the
candidate.

========================== ===========================================================
Check                      Result
========================== ===========================================================
cell list                  PASS, 52,492 cells of the patched synthesis and 440,802 of
                           the ECO's DEF, all approved
floorplan                  16 passed, 0 failed
clock check                51 passed, 0 failed, 3 open (clk's skew, as in release 1.3)
scan shift                 8 passed, chain 7 with 122 flops
four-state simulation      12 passed, on the patched RTL and the ECO's netlist
patched synthesis against  EQUIVALENT in 15 s
the patched RTL
ECO netlist against the    EQUIVALENT in 3 s, register by register
patched synthesis
its fault case             exit 2 on the ECO netlist with the revision bit taken from
                           the read of scratch
========================== ===========================================================

The patched testbench built against release 1.3's RTL (``make
eco1-bench-on-base``) failed every run on the identity's revision, and the
five runs that write scratch also on reads of 0x05::

  BENCH FAIL: read of address 05 returned 0000, expected beef (at 18023300, cycle 1802)
  BENCH FAIL: read of address 05 returned 0000, expected 3cc3 (at 3383300, cycle 338)
  BENCH FAIL: read of address 05 returned 0000, expected a5a5 (at 3383300, cycle 338)
  BENCH FAIL: read of address 05 returned 0000, expected 0ff0 (at 3383300, cycle 338)
  BENCH FAIL: read of address 05 returned 0000, expected 42d4 (at 12383300, cycle 1238)
