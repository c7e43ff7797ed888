r28 Spare islands and the pin contract, trials for release 1.5
===============================================================

Release 1.5 is a full implementation of release 1.4's function with spare
islands for metal-only fixes and the pins taken from the pin contract
(specification, sections Spare cells and Floorplan, Pins). The RTL and the
testbench are release 1.3's with the ECO's two patches applied exactly
(commit af37c66). Two trials of the flow were run to the final stage in the
working tree on the way to commit e567a4c, and a sign-off run was made on
the second. The plan's review (P1 to P5 in doc/design_review.rst) sat
between them.

Trial 1
-------

104 islands of 13 spares and a tie cell (two flops each), at a pitch of
300 um in the band and the edge channels and 260 um in three rows of the
south gap, against a distance limit of 250 um.

* The first placements stopped twice in the islands' own legalization: the
  cells kept one free site between them, and the placement check wants each
  cell's padding clear as well (``DPL-0011 Padding check failed (1257)``),
  and the channel at the west end of the south row had no room for an island
  of two rows. The islands now keep two free sites between cells and beside
  every tap, and take three rows in the channels between macros.
* Placement then passed (worst setup estimate +0.112 ns at ss, against
  -0.072 ns for release 1.4's placement), and the flow ran to the final
  stage with no router violation (the ECO stage's own figures: setup
  +0.270 ns at ss, hold +0.050 ns at ff).
* The spare report failed the distance for six types, by up to 6.6 um
  (``FAIL distance inv: worst 256.6 um``). The farthest cells sat half way
  up the channels between the south macros, because the islands of those
  channels had been pushed to the channels' tops: the rule that keeps
  islands off the readout entries' register rows barred those rows' whole
  levels, across the whole width. The rule now bars only the row pieces of
  the south gap.

The review of the plan was made on trial 1's placement with that rule
mended. Its P1 set the limit at 200 um, from both ends of a fix wire, which
took the islands to 138 of 12 spares (one flop each) at 200 um in the band,
220 um in the edge channels, with a row under the south gap, and 190 um in
two rows of the gap.

Trial 2
-------

Trial 2 is the flow of commit e567a4c, which the candidate's flow differs
from only in the floorplan's check of the rows against the contract.

* Placement: 138 islands, 1,794 cells (lane0 to lane3 2 each, linebuf 8,
  pix_in 7, readout 26, ring 3, slot_a 32, slot_b 31, xbar 23); worst setup
  estimate +0.264 ns at ss; the floorplan check passed with 286 pins on
  their sides and 2,290 rows as in the contract.
* Clock tree: ``clk`` latency 6.03 to 6.48 ns at the tree stage, 24 macro
  gates on their taps; chain 7 holds 122 flops, the other seven 2,605 or
  2,606.
* Routing: 0 router violations after detailed routing. The ECO stage's own
  figures: setup +0.219 ns at ss, hold +0.031 ns at ff, 0 router and
  antenna violations.
* The spare report on the final DEF passed: worst distance 174.2 to
  189.1 um by type against 200 um, 95th percentile 139.6 to 142.8 um,
  spare area 14,676.6 um2 (1.63% of 0.899 mm2), 35 of 138 spare flops more
  than 100 um from a register (worst 417.9 um). ``make spare-report-fault``
  failed the layout without the readout's islands on its region and on
  distance, as it should.

Pin contract
------------

The floorplan stage takes the die, the rows and the pins from
``constraints/pins.def``. With a contract whose row ``ROW_5`` was moved by
one site the stage stopped, as it should::

   Error: floorplan.tcl, 83 pin contract: the floorplan's 2290 rows differ from the contract's 2290

Sign-off's frozen check cannot take the contract as its start. A trial
configuration with ``[frozen] start = "constraints/pins.def"`` and ``keep =
["ports", "pins", "pin_order", "outline"]``, run on release 1.4's final
DEF, ended::

   ERROR frozen       0 of 1 items passed, 51 s
           error run: .../frozen/start.v holds no cell in tideway_hog

signoff/tideway_hog.toml therefore has no frozen table, and the abstract
comparison (``make check-pins``) stands in: the abstract of the contract
against release 1.4's hand-off abstract passed (outline 4,459.69 x
1,274.2 um, 288 pins, 378 shapes), and against a contract with
``pix_tvalid`` moved one track it failed (``FAIL shapes: 1 pins differ``).

Mutant draws
------------

Sign-off's mutant check was run with seeds 1, 2 and 3 on the release 1.5
RTL, before and after the tests added in commit 4077ec7 (a clone of the
repository, ``--only mutants``). Each draw takes 30 mutants from all
modules and 20 from control logic.

==== ======= ========= =============== ========= ===========================
Seed Tests   Drawn     Caught          Survived  Set aside or proved
==== ======= ========= =============== ========= ===========================
1    before  50        46 (28 + 18)    4         1
1    after   50        47 (28 + 19)    3         1
2    before  50        47 (28 + 19)    3         2
2    after   50        47 (28 + 19)    3         2
3    before  50        42 (27 + 15)    8         4, and 1 proved equivalent
3    after   50        45 (29 + 16)    5         4, and 1 proved equivalent
==== ======= ========= =============== ========= ===========================

Each new test failed on its mutant and passed on the RTL (seed 1 #104,
``!sweep_emit`` stuck at 0: the frame after an abandonment took 2 beats in
3,000 cycles with the FIFO full; seed 3 #1, #29 and #97: a row begun at
width 256, rows 2 and 3 in the wrong slot, 64 stall cycles over odd-height
frames back to back). The survivors left, with the reason that no test at
the ports sees them:

* seed 1 #0, bit 11 of the frame count in the status receiver: it needs
  2,048 frames, far beyond the testbench's 40 seconds;
* seed 1 #29, tag bit 13 of slot A bank 4: 0 in every word that the slots
  write, and read only by the tag check;
* seed 1 #91, ``issue_valid[1]`` of the crossbar without its reset: its
  inputs clear it in the second cycle of any reset of the specified length;
* seed 2 #6, the readout's tag error stuck at 0: correct operation never
  sets it;
* seed 2 #13, slot A bank 2's column bit 5 inverted: it reorders the bank's
  256 words alike for every access, and the reset sweep clears them all;
* seed 2 #100, the row-0 slot after an abandonment inverted: both slots are
  swept clean, so only the cycle at which a half-emitted row of a later
  abandoned frame ends moves by one, which the documents leave free;
* seed 3 #15, the status sender's load without reset; #93, the gradient
  output registers loading every cycle; #98, extra reads of slot A bank 1
  that forwarding replaces; #103, one dummy operation of slot B bank 3
  after reset; #107, the held row-0 slot loading every cycle: each changes
  nothing at the ports.

Not run in the trials: the hand-off views and their checks, the power
check and breakdown.
