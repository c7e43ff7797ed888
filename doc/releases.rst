Tideway-HOG release notes
=========================

Every release of Tideway-HOG is one commit on main, signed off by runs of
``make signoff`` on clean checkouts. The candidate run writes its figures
into runs/signoff.csv (``SIGNOFF_ARGS=--record``), and the release run, on
the release commit, rebuilds the layout and compares them. Releases 1.0 to
1.8 had both runs. Release 1.8 is the current release.

The figures below are the sign-off command's, as each release's
runs/signoff.csv holds them. Setup is the worst slack at ss, hold the
worst slack at any corner and power the figure at tt over the workload.

======= ======== ============== =========== ========== ========= ==========
Release Commit   Candidate run  Release run Setup (ns) Hold (ns) Power (mW)
======= ======== ============== =========== ========== ========= ==========
1.8     a7478f6  r41, 8896aad   r42         +0.179     +0.032    218.29
1.7     f0f629d  r36, 33122bc   r38         +0.216     +0.071    218.31
1.6     6c131e7  r32, 5b41809   r33         +0.219     +0.030    220.31
1.5     1c9cbc7  r30, a005d89   r31         +0.219     +0.030    220.31
1.4     b2d4d26  r26, 243dea0   r27         +0.292     +0.065    220.49
1.3     ef06c95  r23, 36075fa   r24         +0.292     +0.065    220.57
1.2     c20f4ab  r19, fe53715   r20         +0.120     +0.034    220.60
1.1     1686f4a  r16, 7d4999c   r17         +0.233     +0.067    241.07
1.0     54d5a5e  r13, b3cf12e   r14         +0.233     +0.067    241.07
======= ======== ============== =========== ========== ========= ==========

Release 1.4's and release 1.6's figures are those of their ECO
configurations (release 1.6: 220.311 mW against 220.306 for release 1.5's
layout in the same run). Release 1.1's
layout is release 1.0's byte for byte (run r16).

Release 1.8
-----------

Release 1.8 is commit a7478f6, which records run r41's figures in
runs/signoff.csv on top of commit 8896aad. It has release 1.7's RTL,
constraints, floorplan and clock tree stage, and a new layout from global
routing on, made to meet the antenna rules on the GDS. An antenna
measurement on release 1.7's GDS, with the gates that the cells draw, read
3,813 against 3,410 on met4 at ``clkbuf_10_11_0_clk/A``, a net that
sign-off's antenna check had passed. The kit's LEF gives the diode cell's
pin a gate area equal to its diffusion, so every antenna check took each
diode for gate as well. The cell list's LEF now drops that line (commit
4170182), so the checks of the flow and of sign-off read the diode as
diffusion alone, and the ECO stage checks antennas in OpenROAD on its final
wires and keeps a margin of 5% below every limit with diodes (commits
6e019fa and 8896aad). The records are run r39 (the cause and the trials),
run r40 (the first candidate, which failed on slew), run r41 (the
candidate) and run r42 (the release run).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of 8896aad (run
r41, about 105 minutes) ended in **SIGNOFF PASS** with 29 checks
passed and the lock checked; every project check passed, and so did the
hand-off views, their checks and the pin contract's check. ``make
signoff`` on a clean checkout of the release commit a7478f6 (run r42, 77
minutes) rebuilt run r41's final DEF byte for byte and ended in **SIGNOFF
PASS** with 30 checks passed, the lock checked and the record compared (17
of 17); every project check, the hand-off views and their checks passed
again. A dry run of CI (``bash .ci/run`` with an empty HOME) on a clean
checkout of 8896aad, beside run r41, passed 41 of 41 steps in 39 min 6 s,
and CI's own run for commit af89056, which changes no file of the flow,
passed in 27 min 17 s.

Release targets
~~~~~~~~~~~~~~~

The targets of the release itself, measured in run r41 (commit 8896aad).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run r41)
     - State
   * - SIGNOFF PASS, every project check passing
     - SIGNOFF PASS, 29 checks passed, the lock checked; every project check
       passed (clock check 51 passed, 0 failed, 3 open)
     - met
   * - no pin over an antenna limit by OpenROAD's check with the diode as
       diffusion alone, on the final wires
     - none over; the worst pin at 0.987 of its limit, 18 pins within 5%
       (OpenROAD's verbose report on the final DEF)
     - met
   * - a margin of 5% below every antenna limit
     - 15 nets still within 5% after 174 diodes in two rounds, between
       0.962 and 0.987 of their limits
     - open
   * - release 1.7's function: the same RTL and testbench
     - bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7, mutants
       100%
     - met
   * - timing: no negative slack in either mode at any corner
     - setup +0.179 ns at ss (+2.028 tt, +2.639 ff, shift +7.437), hold
       +0.188 ss, +0.066 tt, +0.032 ff
     - met
   * - electrical: slew, capacitance and fanout within their limits
     - none over at any corner or mode (19 of 19)
     - met
   * - the clock check with no new open item
     - 51 passed, 0 failed, 3 open (skew at the three corners, 1.111 ns at ss
       against release 1.7's 0.972)
     - met
   * - pins: ``make check-pins`` on the new abstract
     - the same outline, 288 pins and 378 shapes as the pin contract
     - met
   * - layout: DRC and LVS clean
     - DRC 0, LVS clean
     - met
   * - CI at most 30 minutes
     - CI's own run for commit af89056 (8896aad's flow) passed in 27 min 17
       s; the dry run beside run r41 took 39 min 6 s
     - met

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed and left alone.

* The GDS measurement with the cells' drawn gates was not run on release
  1.8's layout. The layout's standing rests on OpenROAD's check and the
  margin. On release 1.7's layout the two differed by a few percent in both
  directions: the measurement read one net 1% above OpenROAD and passed
  eight that OpenROAD, with the diode read as diffusion, put over.
* The slew pass after the margin routes nets again, and one of them came
  to 0.987 of its antenna limit after the margin had been checked (run
  r41). The margin is not checked again after that pass.
* The 5% margin is judged against 0.06 um2 of gate on each SRAM input, the
  views' assumption, and six of the 15 nets left within it end on SRAM
  inputs.
* The skew among the ``clk`` registers rose from 0.972 to 1.111 ns at ss
  (open in both releases). The latest register sits behind the leaf
  ``clkbuf_leaf_0__000854__copy1``, whose input reads 0.563 ns of slew at ss
  after the new routes; the cause was not analysed further.

Release 1.7
-----------

Release 1.7 is commit f0f629d, which records run r36's figures in
runs/signoff.csv on top of commit 33122bc. It is a new layout, from
synthesis to GDS, of release 1.6's function with one mend: busy reads 1
throughout an abandoned frame (Tideway-HOG specification, section Status
crossing). In release 1.6 the core's busy term read 0 for one ``clk`` cycle
after an abandonment started and for two before the new frame was active,
whenever the FIFO was empty and no sweep ran, so a status word loaded in one
of those cycles showed busy 0. rtl/ and tb/ carry ring node revision 2 as
release 1.6's patches made it (commit 9697082), and the pixel input's busy
term also covers the abandonment's wait and the take of the waiting beat
(commit dcaad74). The testbench's run ``malformed`` reads status in every
``ring_clk`` cycle through 60 abandonments at five positions, with and
without a running end-of-frame line, and requires busy 1 throughout, and 0
while idle and through 48 one-beat dropped frames that meet every cycle of
the crossing round. ``make bench-busy-fault`` sees it fail with release
1.6's term and with a take term that ignores Enable. The first layout (run r34) failed the clock
check on sink slew at two leaves already driven by the largest clock
buffer, and the ECO stage's leaf pass now copies such a leaf (commit
d35b379). ECO 2's stage, patches, configuration and checks stay in the tree
outside the build and CI, and run from release 1.6's commit 6c131e7. The
records are runs r34 and r35 (the first layout and the first candidate,
which failed), run r36 (the figures), run r37 (the candidate) and run r38
(the release).

Sign-off
~~~~~~~~

``signoff run signoff/tideway_hog.toml --record`` on the layout of commit
33122bc (run r36, in a copy of run r34's build folder with the ECO and
final stages redone) ended in **SIGNOFF PASS** with 28 checks passed; the
lock check was not applicable outside the project's folder. ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of 33122bc (run r37, 125 minutes) rebuilt the same final DEF byte
for byte and ended in **SIGNOFF PASS** with the same figures to the last
digit; every project check passed, and so did the hand-off views, their
checks and the pin contract's check.
``make signoff`` on a clean checkout of the release commit f0f629d (run r38, 116 minutes) rebuilt the final DEF byte for byte and ended in **SIGNOFF PASS** with the records compared and the lock checked; every project check, the hand-off views and their checks passed again. Dry runs of CI (``bash .ci/run`` with an empty HOME) passed 41 of 41 steps in 41 min 35 s on a clean checkout of f0f629d, beside runs r37 and r38, and 41 of 41 in 50 min 36 s on cbaca50, beside run r38's sign-off.

Release targets
~~~~~~~~~~~~~~~

The targets of the release itself, measured in run r36 (commit 33122bc).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run r36)
     - State
   * - SIGNOFF PASS, every project check passing
     - SIGNOFF PASS, 28 checks passed; every project check passed in run r37
       (clock check 51 passed, 0 failed, 3 open)
     - met
   * - busy 1 from an abandonment's ``pix_tuser`` handshake until the new
       frame is active, with and without a running end-of-frame line; 0
       for an idle engine and a dropped frame
     - run ``malformed`` passes on the RTL (bench) and on both netlists
       (gatesim); ``make bench-busy-fault`` sees it fail on release 1.6's
       term and on the take term without Enable
     - met
   * - release 1.6's function otherwise: the testbench of release 1.6 with
       ring node revision 2, and its runs
     - bench 16 of 16, gatesim 24 of 24, equiv 6 of 6, rtl 7 of 7
     - met
   * - timing: no negative slack in either mode at any corner
     - setup +0.216 ns at ss, hold +0.071 ns at ff
     - met
   * - the clock check with no new open item
     - 51 passed, 0 failed, 3 open (skew at the three corners, as in
       release 1.6)
     - met
   * - pins: ``make check-pins`` on the new abstract
     - the same outline, 288 pins and 378 shapes as the pin contract
     - met
   * - layout: no antenna violation, DRC and LVS clean
     - none, clean, clean
     - met
   * - CI at most 30 minutes in a dry run on a clean checkout of the
       release commit
     - 41 of 41 steps in 50 min 36 s (on cbaca50) and 41 of 41 in 41 min 35 s (on f0f629d), each beside sign-off runs; no dry run on an idle machine
     - open

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed and left alone.

* The busy reads of run ``malformed`` rest on the testbench's clocks,
  locked at 4:1 with a fixed offset, to meet every cycle of the crossing
  round. At another period or ratio the phases still vary, but coverage of
  every cycle is not shown.
* The busy-1 window leaves out the first 12 ring cycles after the first
  beat and the last frame's end-of-frame line and row R-1 sweep. A dropped
  start right behind a running end-of-frame line or sweep is not tested.
* Sign-off's default mutant draw put no mutant on the new busy line. Three
  changes made by hand to it are caught (run r36).
* The ECO stage's leaf copies are legalized among logic cells that may give
  way, and their reroutes lengthened two data nets, which the stage's slew
  pass after the clock passes then routed again (runs r35 and r36).

Release 1.6
-----------

Release 1.6 is commit 6c131e7, which records run r32's figures in
runs/signoff.csv on top of the candidate 5b41809. It is release
1.5's layout with ring node revision 2, the geometry lock, made in metal
alone with eleven spare cells on release 1.5's final database
(Tideway-HOG specification, section Ring node revision 2). rtl/ and tb/
stay release 1.5's. The RTL change (eco/ring_node.patch) and the test
change (eco/testbench.patch) are patches that make applies to copies under
build/eco2/, and the ECO stage (eco/ring_revision2.tcl) runs on release
1.5's final database, which make rebuilds first. The plan was reviewed
before the release was built (findings R2-1 to R2-7 in the Tideway-HOG
design review). The records are run r32 (candidate) and run r33 (release).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the candidate
5b41809 (run r32, 102 minutes) rebuilt release 1.5's layout and ECO 2 on
top of it, and ended in **SIGNOFF PASS** for both configurations:
tideway_hog with 28 checks passed and tideway_hog_eco2 with 29, the frozen
check among them. Every project check passed on both, and so did the
hand-off views, their checks and the pin contract's check on both
abstracts. ``make signoff`` on a clean checkout of the
release commit 6c131e7 (run r33, 94 minutes) rebuilt both final DEFs byte
for byte run r32's and ended in **SIGNOFF PASS** for both configurations,
29 and 30 checks passed, each with its record compared (17 of 17 figures).
Every project check, the hand-off views, their checks and the pin
contract's check passed again in run r33. A dry run of CI (``bash .ci/run``
with an empty HOME) on another clean checkout of the release commit, beside
run r33, passed 54 of 54 steps in 26 min 24 s.

Release targets
~~~~~~~~~~~~~~~

The targets of the release itself, measured in run r32 (commit 5b41809).

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run r32)
     - State
   * - SIGNOFF PASS for both configurations, every project check passing
     - SIGNOFF PASS, 28 and 29 checks passed; every project check passed
       (clock check 51 passed, 0 failed, 3 open, on both)
     - met
   * - metal-only: frozen check with base layers, placement, ports, pins,
       pin order, outline and clock tree kept; cells added, removed,
       resized and moved all 0
     - 8 of 8 items passed, Lock's clock pin the one change allowed in the
       clock tree; 0, 0, 0 and 0 cells; 28 nets rerouted
     - met
   * - masks: only met1 to met4, mcon, via, via2 and via3 differ from
       release 1.5's GDS
     - mcon, met1, via, met2, via2, met3, via3 and met4 differ; 442,189
       placements and 197 cell layouts the same (``make gds-layers``)
     - met
   * - function: the patched testbench passes on the patched RTL and the
       ECO's netlist and fails on release 1.5's RTL; equiv and rtl pass
     - bench 16 of 16, gatesim 24 of 24, every run failing on release 1.5's
       RTL (``make eco2-bench-on-base``), equiv and rtl passed, the
       project's proofs passed and their fault case failed
     - met
   * - timing: no negative slack; clk within 0.02 ns of release 1.5's
       +0.219 ns setup at ss and +0.030 ns hold at ff; ring_clk paths
       through the new wires reported before and after
     - setup +0.219 ns, hold +0.030 ns, each within 0.001 ns; the new
       wires' ends +11.194 ns setup at ss and +0.259 ns hold at ff, every
       ring_clk register +0.184 ns hold at ff before and after
       (runs/r32_eco2.txt)
     - met
   * - scan: 8 chains, chain 7 of 123 ring_clk flops with the lock
       register, the shift simulation through every chain
     - 7 chains of 2,605 or 2,606 and chain 7 of 123, Lock its third flop;
       every chain shifted (``make eco2-scan-shift``)
     - met
   * - spares: every cell of the change a spare, listed by island and type;
       the spare report on the ECO counts the used spares as logic
     - eleven spares, nine in ``ring_02`` and two in ``slot_a_06``
       (specification, section Ring node revision 2); five types then
       reach further than 200 um, and stand in tb/pending
     - met, five distances open
   * - power at tt within 1% of 220.31 mW
     - 220.311 mW
     - met
   * - pins: ``make check-pins`` on the ECO's abstract
     - the same outline, 288 pins and 378 shapes (``make
       eco2-check-pins``)
     - met
   * - layout: no antenna violation, no diode added, DRC and LVS clean
     - none, none, clean, clean
     - met
   * - CI at most 30 minutes in a dry run on a clean checkout of the
       release commit
     - 54 of 54 steps passed in 26 min 24 s on a clean checkout of
       6c131e7 with an empty HOME, beside run r33
     - met

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed and left alone.

* Sign-off's mutant draws on the patched copy (seeds 1 to 6 and the
  default draw) put four mutants in the new lines, all caught, and none in
  the lock register itself, the control read or the revision. Ten changes
  made by hand to those lines were all caught (runs/r32_mutants.txt). The
  draws left survivors in older logic that no test was added for in this
  release: the readout's tag error, slot A column bit 5, the row-0 slot
  after an abandonment (these three listed for release 1.5), status
  receiver word bit 13, bank data and forward words, the crossbar's hold
  and issue valids and group sum, a readout entry's clock gate, the control
  unit's mode and queue decodes, the gradient's emit and line-buffer valid,
  the skid buffer's spare last, and the configuration crossing's sender
  load and receiver restart count.
* The lock tests live in the existing runs, because the sign-off
  configuration allows twelve runs. One minimum-reset case of release 1.5
  moved by a cycle: its resets now fall 1 to 12 ring cycles after the
  geometry write instead of 0 to 11. A write that sets Lock two cycles
  into the ring reset is dropped inside the synchronized reset, and the
  test sees only that Lock reads 0 afterwards.
* The equivalence proof pairs registers by name, so its copy of the ECO's
  netlist gives Lock the synthesized register's name; the layout keeps the
  spare's. The stage writes that pairing, and a wrong pair fails the proof.
* ``eco2_net_address1`` decodes the address alone. Its two uses are
  qualified further on, and a later fix must not take it for an own-flit
  decode.
* No a21o or or2 spare is left within 200 um of the ring node, and five
  types (inv, and2, or2, a21o, flop) now reach 202.9 to 263.5 um from the
  ring node's farthest logic cells. They stand in tb/pending.
* The release 1.5 weaknesses below still hold for release 1.6.

Building
~~~~~~~~

``make eco2-gds`` builds release 1.5's database, then the ECO on top of it,
and the GDS of both, from a clean checkout. ``make eco2-handoff`` writes
release 1.6's views into build/eco2/handoff/. ``make signoff`` runs the
sign-off command on both configurations and every project check.

Release 1.5
-----------

Release 1.5 is commit 1c9cbc7, which records run r30's figures in
runs/signoff.csv on top of the candidate a005d89. It is a full
implementation of the block from synthesis to GDS with release 1.4's
function, and it adds two things that a production block needs and release
1.4 lacked.

Spare cells
   A fix after the masks are made must be metal-only, and the block had no
   spare cells to make one with. 138 islands of 12 spares (two ``inv_2``,
   ``buf_2``, two ``nand2_2``, ``and2_2``, ``or2_2``, ``and3_2``,
   ``a21o_2``, ``o21a_2``, ``mux2_2``, ``sdfxtp_2``) and a tie cell stand in
   every standard-cell region. They are made and fixed by query before the
   first global placement (flow/spares.tcl). Every spare input, the flop's
   clock and scan pins included, is tied low by the island's own tie cell,
   and every output is open. No spare flop is on a chain or a clock. The mix,
   the drive, the 200 um distance limit and the island pitch are derived in
   the specification (Tideway-HOG specification, section Spare cells).

The pins as a contract
   Release 1.3 placed the pins by connection after the first placement, so
   any new implementation could move them. constraints/pins.def, generated
   by scripts/pin_contract.py from release 1.4's final DEF, holds the
   outline, the rows and every pin. The floorplan stage takes them from it,
   fixes the pins before placement and stops if its rows differ.

rtl/ is release 1.3's rtl/ with release 1.4's ring node patch applied
exactly, and tb/ is release 1.3's tb/ with release 1.4's testbench patch
applied exactly (commit af37c66). The ECO 1 files left main in the same
commit. Tests for mutant survivors were then added to the testbench, and
nothing in it was removed (commit 4077ec7). The plan was reviewed before
the flow was changed (findings P1 to P5 in the Tideway-HOG design review).
The records are run r28 (trials), run r29 (first candidate), run r30
(candidate) and run r31 (release).

Sign-off
~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of the candidate
a005d89 (run r30, 79 minutes) ended in **SIGNOFF PASS** with 29 checks
passed. Every project check, ``make handoff``, ``make check-handoff`` and
the pin contract's check passed. ``make signoff`` on a clean checkout of
the release commit 1c9cbc7 (run r31, 77 minutes) rebuilt the layout with a
final DEF byte for byte run r30's and ended in **SIGNOFF PASS** with 30
checks passed and runs/signoff.csv compared (17 of 17 figures). Every
project check passed in run r31, and so did ``make handoff``, ``make
check-handoff``, ``make check-handoff-fault``, ``make check-pins`` and
``make check-pins-fault``. A dry run of CI (``bash .ci/run`` with an empty
HOME) on another clean checkout of the release commit, beside run r31,
passed 40 of 40 steps in 26 min 33 s.

Release targets
~~~~~~~~~~~~~~~

The targets of the release itself, measured in run r30 (commit a005d89).
The block's targets against the specification are in the README.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured (run r30)
     - State
   * - sign-off: SIGNOFF PASS, every project check passing
     - SIGNOFF PASS, 29 checks passed. Every project check passed (clock
       check 51 passed, 0 failed, 3 open)
     - met
   * - function: rtl/ and tb/ equal to release 1.4's patched copies, tests
       only added
     - equal (commit af37c66 shows both diffs). 53 testbench lines added,
       none removed (commit 4077ec7)
     - met
   * - pins and outline equal to release 1.4's: 288 pins, 378 shapes, the
       same outline
     - the floorplan took 286 signal pins and 2,290 rows from the pin
       contract. The hand-off abstract against the contract's has the same
       outline, 288 pins and 378 pin shapes (``make check-pins``)
     - met
   * - spare cells: 1% to 2% of the standard-cell area
     - 1.63% (14,677 um2 in 1,794 cells of 138 islands, of 0.899 mm2 of
       standard cells)
     - met
   * - spare cells: at most 200 um from any logic cell to each type (the
       specification's figure, under 250)
     - worst 174.2 to 189.1 um by type, 95th percentile 139.6 to 142.8 um
     - met
   * - logic cells (apart from the spares)
     - 52,480 synthesized, 71,035 logic cells placed and routed (with the
       tree, repair and port buffers), cell area without the spares
       0.885 mm2
     - \-
   * - setup at ss and hold at ff not negative (release 1.4: +0.292 and
       +0.065 ns)
     - setup +0.219 ns at ss, hold +0.030 ns at ff. Setup lost 0.073 ns on
       release 1.4's worst path, the crossbar's ``group_merge`` select,
       whose buffer tree was placed anew (run r30)
     - met
   * - clock tree: at most 2,400 buffers, SRAM clock pins and sink slew in
       the clock check's windows
     - 2,331 buffers on clk, SRAM clock pins -0.299 to +0.265 ns at ss,
       sink slew 0.204 ns at ss (clock check)
     - met
   * - power at tt within 1% of release 1.4's 220.49 mW, spares' leakage
       reported
     - 220.31 mW (-0.08%). The spare cells leak 7.3 nW
     - met
   * - scan: 8 chains, every scan flop of release 1.4, no spare flop
     - 7 chains of 2,605 or 2,606 clk flops and one of 122 ring_clk flops
       (18,362, as in release 1.4), no spare flop, shifted through in the
       scan shift simulation
     - met
   * - CI at most 30 minutes, dry run on a clean checkout of the release
       commit
     - 26 min 33 s, 40 of 40 steps passed, ``bash .ci/run`` with an empty
       HOME on a clean checkout of 1c9cbc7, beside run r31's ``make
       signoff``
     - met

Sign-off's frozen check cannot take the pin contract as its start, because
the contract holds no cell. A trial configuration with ``[frozen] start =
"constraints/pins.def"`` and ``keep = ["ports", "pins", "pin_order",
"outline"]`` ended ``error run: .../frozen/start.v holds no cell in
tideway_hog`` (run r28). signoff/tideway_hog.toml has no frozen table for
that reason, and ``make check-pins``, which compares an abstract of the
contract with the hand-off abstract, stands in. The frozen check is not
configured, so it has no pending row.

Closed items
~~~~~~~~~~~~

At release 1.5 these items are closed:

* the specification, interface manual, review table and integration notes
* the two protocol models (``make model``) and the bit-exact reference
  model
* the whole RTL at full size with ring node revision 1
* the testbench (twelve runs) and the lane bench
* the cell-list script and its checker, and the constraints for both modes
* the pin contract
* the flow from synthesis through floorplan, scan, spare islands,
  placement with the readout's entry rows, clock trees with the macro
  branches, routing, the ECO stage with its room, pin mend and port
  register mend, fill and GDS, keyed on content
* the spare report, the power estimate and breakdown, the clock check, the
  power check, and the scan shift and four-state simulations
* the equivalence proofs and their fault cases
* the hand-off views, their boundary constraints and their check
* ``make signoff`` from a clean checkout (runs r13, r14, r16, r17, r19,
  r20, r23, r24, r26, r27, r30 and r31) and the CI dry run on the release
  commit

The open items are in the README.

Known weaknesses
~~~~~~~~~~~~~~~~

These are listed and left alone.

* Sign-off's frozen check cannot take the pin contract, which holds no
  cell, as its start. The abstract comparison (``make check-pins``) stands
  in for it.
* Sign-off's mutant draws with seeds 1, 2 and 3 left 11 survivors on
  release 1.5's RTL after the added tests (3, 3 and 5), none of which a
  test at the ports can see. They are a 2,048-frame count bit, a tag bit
  that is always 0, resets and loads whose effect another register masks,
  a bank column bit inverted for every access, and the row-0 slot after an
  abandonment, whose only effect is a one-cycle shift that the documents
  leave free (run r28).
* A fix with a spare adds about 0.4 to 0.6 ns to its path at ss for
  200 um, and a fix whose driver is weaker than ``nand2_1`` cannot drive
  the wire to a spare at the limit. Gating one lane's votes is not a
  planned metal-only fix, because synthesis removes the lanes' valid
  stage. 35 of 138 spare flops lie more than 100 um from any register.
* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs or an inverted register in the layout netlist as no
  answer (exit 2) rather than a difference. The register case ends as a
  difference against the layout netlist's own copy and, in the synthesized
  netlist, against the RTL (``make equiv-fault-register``, ``make
  equiv-synth-fault-register``).
* Sign-off's rtl check rests 64 of 56,560 compare points on random
  simulation rather than a proof. The project's own proof covers them
  through the synthesized netlist.
* The timing models cover mode ``func`` only, and ``shift`` is timed on the
  hand-off netlist with its SPEF and SDC. The boundary constraints were
  checked only at the drivers and loads that the constraints assume.
* The SRAM timing and power rest on the macros' typical-only views, and the
  macro delays at their clock pins are extrapolated beyond the views'
  characterized slew.
* Power, current and IR drop were measured at tt only.
* The old-word select for a first touch that matches an operation in
  flight (rtl/hog_bank.sv, two lines) is never reached at the legal widths,
  so line coverage is 99.8%.
* Routing moves single clock leaves by up to 0.25 ns and SRAM pins by up to
  0.52 ns from the tree stage's estimate, which the ECO stage's mends
  correct on the extracted wires.
* The integration notes' figures that are not marked as release 1.5's come
  from release 1.3's layout (run r23).

Building
~~~~~~~~

``make`` (or ``make gds``) builds release 1.5's database and GDS from a
clean checkout, ``make handoff`` writes its views into build/handoff/, and
``make signoff`` runs the sign-off command and every project check.

Release 1.4
-----------

Release 1.4 is commit b2d4d26. It is release 1.3's layout with one
functional ECO, ring node revision 1 (the revision field of the identity
register and a scratch register at 0x05), made on release 1.3's final
database with 61 cells and 162 rerouted nets. Runs r26 (candidate 243dea0)
and r27 (release commit) signed it off with SIGNOFF PASS for both its
configurations, release 1.3's and the ECO's. The records are run r25 (ECO
trials), run r26, run r27 and the picture runs/ring_node.png.

Release 1.4's figures are the ECO configuration's rows of runs/signoff.csv
at commit b2d4d26, as run r26 recorded them. Setup is +0.292 ns at ss,
hold +0.065 ns at ff and power 220.49 mW at tt. Release 1.5 carries the
ring node revision in its RTL, so those rows are no longer kept on main.

Release 1.4 is built from its own commit. After ``git checkout b2d4d26``,
``make gds eco1-gds`` builds release 1.3's database and the ECO on top of
it, and ``make handoff`` writes release 1.4's views into
build/eco1/handoff/.

Release 1.3
-----------

Release 1.3 is commit ef06c95, a clock release of the signed-off design,
signed off by run r24 (``make signoff`` on a clean checkout, SIGNOFF PASS
with runs/signoff.csv compared against run r23's figures). It placed each
macro clock gate beside its SRAM pin, made room for the ECO stage's cells
and placed the readout's FIFO entries in rows. That took the clock tree
from 3,220 to 2,248 buffers and setup at ss from +0.120 to +0.292 ns. The
records are run r21 (clock causes), run r22 (clock trials), run r23
(candidate) and run r24 (release).

Release 1.2
-----------

Release 1.2 is commit c20f4ab, a power release that brought the block from
241.1 to 220.6 mW at tt. Run r20 signed it off (``make signoff`` on a clean
checkout, SIGNOFF PASS with runs/signoff.csv compared against run r19's
figures). The records are run r18 (power trials), run r19 (candidate) and
run r20 (release).

Releases 1.1 and 1.0
--------------------

Release 1.1 is commit 1686f4a, signed off by run r17. Its candidate run
r16 rebuilt release 1.0's layout byte for byte. Release 1.0 is commit
54d5a5e, signed off by run r14. The records are runs r13 and r14 for
release 1.0 and runs r16 and r17 for release 1.1.

Building an earlier release
---------------------------

Releases 1.0 to 1.3 are built from their own commits with ``make gds``, and
``make handoff`` writes their views into build/handoff/. Release 1.4 is
built as its section gives.
