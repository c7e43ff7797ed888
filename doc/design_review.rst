Tideway-HOG design review
=========================

The plan was reviewed before design work by readers who had no part in it.
Each finding below gives its failing case, its severity, the fix that the
specification now holds, and the test or run that covers it. Findings R1 to
R11 come from the first review of the plan, S1 to S5 from a second
review, K1 to K17 from the reviews of the clock distribution, W1 to W5 from the review of the power recovery, M1 to M5 from the review of release 1.3's macro branches, ECO room and readout entry rows, E1 to E7 from the review of the ECO for ring node revision 1, P1 to P5 from the review of release 1.5's spare cells and pin contract, and R2-1 to R2-7 from the review of release 1.6's metal-only ECO for ring node revision 2. Bench runs are named as in the testbench (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 960-wide frame right after a 1,920-wide one: the end-of-frame line
       still reads the line buffer and holds the lanes for 480 cycles while
       the new frame's second line needs them from cycle 241.
     - high
     - Input condition 2: line 1 of a frame waits until the previous
       end-of-frame line has issued its last read.
     - run ``widths`` (1,920, 960 and 64 back to back, exact compare)
   * - R2
     - Sweeps outside the input throttle: with ``hist_tready`` low for 2,000
       cycles from row 8R-4 at width 1,920, the R-2 sweep stops after 32
       cells while the next frame's rows add into unswept words. Charging
       sweeps to the credit instead deadlocks frames wider than 256.
     - high
     - Sweeps reserve their own FIFO entries when issued and pause when none
       is free. Input condition 3: lines 1 and 5 wait until their slot is
       clean.
     - run ``backpressure``, slot lifecycle model
   * - R3
     - A toggle crossing carries changes, not state: after four writes the
       toggle is back at 0, and a core reset then leaves the core on reset
       values while the ring reads back new ones.
     - high
     - Four-phase loop that runs all the time and carries the whole word,
       held word without reset, each side restarting from idle after its
       own reset, ``pix_tready`` low until the first word has arrived.
     - runs ``reset_core``, ``reset_ring``, ``reset_both``, ``reset_min``
   * - R4
     - At width 16 the column sequence 0, 0, 1, 1 repeats every four
       updates, and a three-cycle source gap does the same at any width:
       update p's write and update p+4's read are latched on one edge.
     - medium
     - An operation that matches one of the four before it does not read
       the macro. Minimum width 64.
     - same-address assertion in every run, run ``gaps``, bank pipeline model
   * - R5
     - Width and height crossed as separate registers, so a frame start
       between two ring writes takes 960 x 1,080 where 960 x 544 was meant.
     - medium
     - One geometry register, crossed as one word with the enable.
     - run ``geometry``
   * - R6
     - Macros turned 90 degrees and set flush with the outline: pins against
       the edge, supply stripes parallel to the met5 straps, and a wing too
       narrow by 2 um.
     - high
     - Macros unturned (mirroring only), channels on all four sides, two
       macro rows with a band between, met5 straps crossing the stripes.
     - floorplan check (orientation, channels, pin sides), sign-off
       macros, grid and routing
   * - R7
     - Four hardened lanes count 0.80 mm2 at the top and push it to 59%,
       with four more routing obstructions.
     - medium
     - One flat level with the lanes in placement regions. Utilization is
       measured by the floorplan check.
     - floorplan check at every placement, sign-off placement figures
   * - R8
     - Logic power was half of what the counts give: flop clock pins alone
       take 57 mW.
     - medium
     - Budget of about 150 mW (85 mA), grid sized for it.
     - sign-off power and IR on the workload: 241 mW at tt and 0.05% of
       static drop in run r13, over the 150 mW budget, within the drop limit
   * - R9
     - Bins half a bin off, and gy = 0 outside the angle range: (0, 50) gave
       half its vote to bin 5, (-160, 0) index 9 and (50, 0) a negative
       angle.
     - high
     - Fold when gy < 0 or gy = 0 and gx < 0, subtract half a bin and wrap,
       upper bin 0 after bin 8.
     - lane bench, run ``orientation``
   * - R10
     - First touches of cell rows 0 and 1 emitted rows -2 and -1, failed
       their tag check, and needed 1.5 emissions per cycle with the R-1
       sweep. At height 8 the R-2 sweep ran twice.
     - medium
     - First touches of rows 0 and 1 emit nothing and check no tag, minimum
       height 16.
     - run ``widths`` (height 16, exact beat counts), run ``workload``
   * - R11
     - Sweeps bypassed the comparators: at width 24 a sweep read a column
       on the edge of its last update's write. Only two in-flight sums were
       kept.
     - medium
     - Sweeps are zero-delta first touches in the bank pipeline, and four
       sums stay in the history.
     - bank pipeline model, runs ``widths`` and ``gaps`` at width 64

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A scan chain that passes from ``clk`` flops into ``ring_clk`` flops
       without a lockup latch is timed as one tester clock. On the chip the
       two clocks have their own trees, so a skew of 0.5 ns between them is
       a hold failure on every shift, which neither block sign-off nor the
       shift simulation sees.
     - high
     - No chain crosses between the clocks: the ``ring_clk`` flops form a
       chain of their own and the ``clk`` flops the other seven.
     - the floorplan check's chain clocks item on every placement (in CI),
       the scan shift simulation of every chain
   * - S2
     - A mid-frame start of frame right after a complete frame cleared the
       slot that was still sweeping the previous frame's last row, and one
       in line 13 cut a partly emitted row without ``hist_tlast``.
     - high
     - Beats taken before the start of frame are processed normally, a row
       whose emission began is finished with ``hist_tlast``, and only then
       are both slots cleared.
     - run ``malformed``
   * - S3
     - Sweeps that pause only when the FIFO is full lose the eight or so
       cells already on their way from far banks.
     - high
     - Each emitting sweep operation reserves a FIFO entry when issued.
     - run ``backpressure``, slot lifecycle model
   * - S4
     - The plan did not say what happens to beats while disabled or outside
       a frame, nor after a core reset in mid-frame.
     - medium
     - Beats outside a frame are taken and dropped up to the next
       ``pix_tuser``. Enable and geometry are sampled on every start of
       frame, and a disabled frame is taken and dropped.
     - runs ``geometry`` and ``reset_core``
   * - S5
     - Output delay counted from the ``clk`` pin would charge the clock
       tree's insertion delay (about 3.3 ns across 4.8 mm at ss) to the
       4.0 ns pixel budget.
     - medium
     - Port delays count from the mean clock arrival at the port registers,
       so the budgets are the block's own share. The tree's insertion delay
       at ss is given to chip integration with the abstract.
     - sign-off clocks and sdc checks (port registers within 0.33 ns of
       the mean arrival in run r10); the insertion delay at each corner is in
       the specification, section Budgets

Clock distribution
------------------

K1 comes from a review of the revised clock plan. K2 to K11 come from a
review of the specification's section Clock distribution, made before the
tree that it describes was built. Cell figures in the failing cases are the
installed Liberty views without wires.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The revised plan promised about 3.5 ns of insertion at ss. The
       farthest ``clk`` sinks lie about 5.0 mm of route from the west pin,
       and ``buf_8`` or ``clkbuf_8`` with repeaters need 0.62 to 0.82 ns per
       mm at ss, plus the leaf levels, which gives 5.3 to 6.5 ns. A chip
       clock placed against 3.5 ns would see the pixel inputs' hold at ff
       fall to about -0.65 ns.
     - high
     - Insertion is budgeted from distance and handed over at all three
       corners from the final routed run. A trunk is kept only if it beats
       the tree from the pin at the clock-tree stage and global route.
     - the clock check on every routed design, run r11 (the trunk lost),
       the specification's insertion table from run r13
   * - K2
     - No target held the port registers to the mean: a skew of 0.8 ns
       allows a port register 0.77 ns from it, and sign-off allows 0.5 ns.
     - high
     - Registers on port paths are held within 0.4 ns of the mean at every
       corner.
     - the clock check's port register figure, sign-off's clocks check
   * - K3
     - The SRAM offset is measured from the mean, not from the registers
       on the macro's own paths: with ``clk0`` at the mean + 0.15 ns and the
       write register at the mean - 0.3 ns at ff, write hold would miss by
       about 0.48 ns, and both figures pass their targets.
     - medium
     - None in the targets. The macro paths are judged as paths by
       sign-off's hold and setup at all three corners, where the offset to
       the macro's own registers counts.
     - sign-off's slack check, setup and hold at ss, tt and ff
   * - K4
     - The ring string does not remove hold delay on the paths between the
       clocks in mode ``shift``: the two trees share no clock path, so OCV
       charges 10% of the whole insertion, and a flop-to-flop crossing
       misses hold by 0.07 ns at ff with the means matched.
     - medium
     - The claim is withdrawn. The string stays, because without it the
       ring-to-core direction would need about 3 ns of hold delay at ss,
       and the flow's hold repair, which times mode ``shift``, mends the
       rest.
     - sign-off's hold in mode ``shift``, the hold cell count in the run
       records
   * - K5
     - The skew figure is global and does not bound hold, and a register
       pair whose clock paths part at the root misses hold by 0.04 ns at ff
       even at zero skew.
     - medium
     - The skew figure is defined as the spread of the registers' mean
       arrivals and kept as a measure of the tree. Hold is mended by the
       flow's repair at every corner and judged by sign-off.
     - sign-off's hold at ss, tt and ff in both modes, the hold cell count
       in the run records
   * - K6
     - The handed-over insertion figures were those of run r10, and a new
       tree may come out 0.2 ns later at ff, which costs each input 0.2 ns
       of hold against a chip clock placed on the old figure.
     - medium
     - The specification and the integration notes give the final routed
       run's figures at all three corners.
     - the record of the final sign-off run
   * - K7
     - Leaf slew scales from ss to tt by 0.63 to 0.64, not 0.59, so a leaf
       built to 0.22 ns at ss gives 0.138 to 0.141 ns at tt.
     - low
     - The targets are held at the routed design by the clock check at each
       corner, not by the build figure alone.
     - the clock check's sink slew figure, sign-off's clock slew
   * - K8
     - The budgets section said that the insertion delay is not charged to
       the port budgets, but OCV charges 5% of it on each side.
     - low
     - The sentence now says that the budgets count from the mean and
       that the derate on the tree is charged to them.
     - sign-off's port paths at ss and ff
   * - K9
     - The SRAM clock pins' slew (up to 0.20 ns at ss) lies far above the
       macro views' characterized range (0.04 ns), so their delays are
       extrapolated.
     - low
     - The figures that rest on the SRAM views are marked as estimates and
       the slew as outside the characterized range.
     - none, documentation only
   * - K10
     - The specification's floorplan still gave 4,800 x 1,372 um, over the
       locked outline of 5,700,000 um2.
     - high
     - The floorplan section gives the built 4,461 x 1,274 um, fixed at
       RTL freeze.
     - sign-off's goals ``die_area_um2`` and ``die_aspect``
   * - K11
     - The budgets section gave about 14,000 flops in chains of 1,750 and
       85,000 cells, against the scan section's 18,295 flops and the
       synthesis's 53,000 cells.
     - low
     - The counts are taken from the latest synthesis and stitching.
     - the synthesis and scan reports named in the run records

Designed distribution
---------------------

K12 to K17 come from a review of the analysis of the designed distribution
(specification, section Designed distribution), made before it was built.
The reviewer worked the readout's gated groups, the far east banks, the
SRAM clock pins, hold at ff with OCV, the ring clock's string and shift at
25 MHz through it, with the installed views at ss, tt and ff. The
distribution was then tried in three attempts (run r15) and not kept, so
several fixes below are the analysis's corrections and the trials'
findings rather than changes to the design.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K12
     - Skew inside one tap: two registers under three node levels of 120
       fF and a 65 fF leaf against 40 fF and a 20 fF leaf differ by 0.79 ns
       at ss (0.56 ns over two levels) and 0.32 ns at ff, so the skew sum
       comes to 0.94 to 1.25 ns against the aim of 0.6 ns, and padding at
       the taps cannot remove it.
     - high
     - The analysis now states that the aim holds only with the loads on
       each level matched within about 10 fF. Attempt C grouped the levels
       by equal count and sized early cells inside each tap; the routed
       spread inside the lanes' and readout's taps stayed at 0.6 to 1.0 ns.
       The distribution was not kept, and the skew target stands open.
     - run r15 (tap-by-tap spread of attempt B routed), the clock check's
       skew figure (open)
   * - K13
     - The wire and power estimates were low: the analysis's own formula
       gives at least 548 mm under the branch ends against the 406 mm
       stated, and a ``clkbuf_8`` draws 9.1 uW at tt with every edge
       counted. The 30 mW outcome depends on how often the readout's gates
       are open.
     - medium
     - The power paragraph is restated in sign-off's terms, calibrated on
       release 1.0's reported figures, with the routed wire of attempt B
       (481.5 mm): about 33 mW. The proposed entry-row placement of the
       readout is named as the step that would meet the 2,000 buffer and
       30 mW aims, and is not taken in release 1.1 because the readout's
       read path is the critical path.
     - run r15 (routed clock wire of attempts B and C), sign-off's power
       check on the release run
   * - K14
     - The sink map placed the SRAM clock pins at the macros' origins.
       ``clk1`` of the east banks lies near x = 4,356 um, 247 um beyond the
       last register, and a full leaf that takes it in reaches 0.33 ns of
       slew at ss.
     - medium
     - scripts/clock_sinks.tcl reads each pin's own shape and the table is
       corrected. The designed leaves were clustered on the pins' shapes;
       in attempt B such a leaf still reached 0.52 ns at ss, a finding of
       the trial. The tree that stands keeps the SRAM pins within their
       slew and offset targets.
     - the clock check's sink slew and SRAM offset at each corner, run
       r15
   * - K15
     - The insertion figures cancelled errors: the branch ends are reached
       in 3.5 ns, not 4.5, the deepest taps add 3.2 ns, not 2.0, and the
       middle zones' clock ran 1.95 mm out and back.
     - medium
     - Deep taps hang on legs from higher branches. The insertion target
       stays at the distance bound of 6.8 ns at ss, and the release's
       measured figures are handed to integration.
     - the clock check's insertion at each corner; attempt B routed at
       5.90 ns, attempt C at 6.13 ns (run r15)
   * - K16
     - Hold at ff across column seams was not analysed: registers either
       side of a seam share 0.63 of 2.39 ns of clock path, so a direct hop
       with 0.21 ns of skew is left at -0.11 to -0.15 ns, and every scan
       chain crosses the seams.
     - medium
     - None in a structure that was not kept. The trials bore it out: hold
       repair at the tree stage took 283 and 700 cells in attempts B and C
       against 158 in release 1.0.
     - run r15 (hold cell counts), sign-off's hold at ff in both modes on
       the release run
   * - K17
     - The clock section still ended with the old trunk trial's sentence
       that the tree from the pin is kept, gave the edge-channel taps one
       node level and none in two places, and used 0.45 ns a node where
       the views give 0.59 to 0.72 ns at 120 to 200 fF.
     - low
     - The section is rewritten: the trials and the decision are in one
       place, and the node delays are taken from the views.
     - none, documentation only


Power recovery
--------------

W1 to W5 come from a review of the power recovery plan (specification,
section Recovery), made before its RTL changes. The reviewer worked the
gated groups in shift and at the mode change, gates that are off while
their group is in reset, the first cycle after each reset, back-pressure on
``hist_*`` with entries in flight, the bank loop's forwarding with a gated
register and hold on the new gated branches at ff, with the installed views
and a transistor-level slice of one macro column from the kit's netlists.
No fault was found in shift, in reset, under back-pressure or in the bank
loop's forwarding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The macro latches a port's select at that port's clock edge, and a
       selected read port keeps its row's wordline open with its bitlines
       not precharged. With the read clock gated by the select alone, a beat
       followed by a one-cycle gap leaves the line buffer's read port on row
       n/4 while port 0 writes word n into it, and a bank read followed by a
       matched operation and a gap does the same for the next writes. In
       the column slice the written value was lost at ss and fs.
     - high
     - Every macro port is also clocked in the cycle after each access and
       throughout a reset, which deselects it. The wrappers assert that no
       write meets a row that a port left selected. The aim is restated
       from 216 to 225 mW.
     - the assertion in every testbench run; ``make
       bench-held-row-fault``, in which it fires in the ``gaps`` and
       ``workload`` runs once the deselecting edge is dropped
   * - W2
     - The wrapper's ``sdlclkp_1`` drives a macro clock pin from outside
       the keep-out: 0.21, 0.13 and 0.10 ns of slew at 12 fF at ss, tt and
       ff, exactly the clock check's sink limits, and more with longer
       wire. Trial 1 measured 0.232 ns at ss on a bank's ``clk1``.
     - medium
     - The clock-tree stage sizes every gate that drives a macro clock pin
       to ``sdlclkp_4``.
     - the project's clock check at each corner (sink slew, SRAM offset)
       and sign-off's clocks and electrical checks, runs r18 and r19
   * - W3
     - P2's saving does not follow from its own shares: 640 x 5.0 uW x
       0.971 + 272 x 5.0 uW x 0.90 - 22 x 2.7 uW = 4.27 mW, not 4.5.
     - low
     - P2 is restated as 4.3 mW and the sum and aim follow.
     - the flow's estimate and sign-off's power check, runs r18 and r19
   * - W4
     - The line buffer's read select is logic, not a register, so the
       gating check on its read gates is about 0.44 ns tighter at ss than
       the macro's own select setup, which the plan did not budget.
     - low
     - The path is named in the plan's costs and left to timing, since the
       select logic is shallow.
     - sign-off's slack at ss (clock gating checks), run r19
   * - W5
     - Enable terms whose only effect is extra loads make mutants that no
       test can catch: a new ``data_first`` flop stuck at 1 in P3, and a
       redundant ``!spare_valid`` in P4.
     - low
     - P3 takes its enable from the data stage's existing select terms,
       with no new flop, and P4's enable is the FIFO read alone.
     - sign-off's mutants (30 of 30 and 20 of 20), run r18


Macro branches, ECO room and readout rows
-----------------------------------------

M1 to M5 come from a review of the plan for release 1.3 (specification,
sections Macro branches, Room for the ECO stage and Readout entry rows),
made with its first routed trial (trial B of run r22) and the entry-row
attempt built on release 1.2's tree. The reviewer timed trial B at ff in
both modes and at ss, release 1.2 at ff and ss and the entry-row attempt
at ss, one corner at a time with sign-off's derates, and ran the ECO
stage's legalization on the three routed databases. No fault was found in
hold at ff into or out of the macros (at least +0.069 ns into an SRAM
input, against +0.116 ns in release 1.2), in the gates' enable paths
(+2.121 ns of setup at ss, +0.241 ns of hold at ff), in the slew at the 24
macro pins as routed (0.110 to 0.120 ns at ss, gates 7.7 to 19.2 um from
their pins), in trial B's own ECO stage, or in mode ``shift`` at ff (worst
hold +0.033 ns).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Routing moves single SRAM clock pins against the registers' mean by
       up to 0.52 ns from the tree stage's estimate, where the plan left
       0.25 ns. Slot A bank 3's ``clk1`` went from +0.054 ns at the tree
       stage to -0.436 ns at ss, -0.253 at tt and -0.160 at ff, outside
       all three windows. The banks 3 and 4 of both slots all moved early.
     - medium
     - The ECO stage times every SRAM clock pin on the extracted routed
       design and mends each one more than 0.3 ns from the mean at ss at
       its gate: a ``clkbuf_2`` in front of an early gate, a level up for
       a late one. The nets are routed again.
     - the project's clock check (SRAM offset at every corner, no longer
       on the open list), run r22 trial D and the release runs
   * - M2
     - The ECO stage can still stop. A delay cell in front of
       ``u_lane1.dy_stage[34]`` on trial B's routed design found only
       registers and clock cells within 10 um, which stay locked, and
       DPL-0036 followed. 112 lane registers have no run of 12 free sites
       within reach, and with delay cells at all of them 16 failed.
     - medium
     - A failed legalization is tried again with 25 and 50 um of
       clearance, and then with the failing delay cells as
       ``clkbuf_1``. A cell that still finds no place stops the stage with
       its name.
     - the same 112 ends on trial B's routed design with the changed stage:
       all placed at 25 um (run r22), and the ECO stage of every later run
   * - M3
     - Cells that give way move without bound: a freed ``nand2_1`` went
       81.6 um and a delay cell landed 68.2 um from its register on the
       entry-row layout, and nothing timed them again in the stage.
     - low
     - Moves are held to 20 um where legality allows, and every cell that
       gives way is logged with its distance. The stage's closing timing
       on the extracted design, and sign-off, time the moved paths. In the
       112-end case above, 58 cells gave way and three went more than 60
       um, which stays a weakness of the stress case.
     - the ECO log and the stage's timing report in runs r22 to r24
   * - M4
     - A late pin has no remedy at the tree stage. Both bank 4 ``clk1``
       pins ended it at +0.28 ns, outside the 0.15 ns window, with every
       tap within reach later still.
     - low
     - The tree stage's window is an aim on the estimate. The routed check
       of M1 takes a late pin a level up.
     - the clock check's SRAM offset, run r22 trial D
   * - M5
     - The entry-row criterion cannot tell layouts apart. Trial B, with
       release 1.2's placement and the new tree, already read -2.034 ns on
       the read path at global route against -1.280 ns, and the entry rows
       had been judged on the old tree alone.
     - low
     - The rows are judged on the read path's data delay and on routed
       setup after the ECO stage, in one build that holds all three
       changes.
     - run r22 trial D

Ring node revision 1
--------------------

E1 to E7 come from a review of the ECO plan for release 1.4
(specification, section Ring node revision 1, and the interface manual's
register table), made while the ECO stage was written. The reviewer read
release 1.3's final DEF and netlist, checked the decode exhaustively against
the patched RTL with the polarity found at each tap, checked the next-state
functions of the scratch and response registers, and worked hold at ff from
sign-off's release 1.3 timing tables. No testbench, proof or timing run was
made for the review. No fault was found in a read of scratch in the first
``ring_clk`` cycle after a ring reset (0 in the patched RTL, in the planned
netlist and in the interface manual), in a write to scratch while the core
alone is in reset, in hold at ff on the new paths (about +0.19 ns on the new
scan links, +0.25 ns on the feedback and response paths, at least +0.4 ns
from the flit data), in the cells that the ECO touches, in the decode's
gate forms, or in the plan's figures (61 cells, 106 to 122 flops in chain 7,
nine leaves of 11 to 14 sinks).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The database holds the synthesized registers' names with escaped
       brackets (``u_ring.ring_out_data\[4\]$_DFF_P_``). New flops created
       with plain brackets were written to the DEF in a form unlike every
       other register, so a reader of the DEF could take them as bits of a
       bus.
     - high
     - The scratch flops are created with the escaped name that synthesis
       gives the register, and found by that name.
     - the ECO stage and sign-off's equiv, rtl and frozen checks on the
       ECO (runs r25 and r26)
   * - E2
     - ``bufinv_8`` was not taken as a repeater, so the tap search stopped
       early on 10 of the 33 flit bits, and their taps lay 500 to 881 um
       from the node. Each such net would be routed again in full, adding
       about 8 mm of wire.
     - medium
     - ``bufinv`` counts as an inverter, and a tap further than 60 um from
       the ring registers stops the stage.
     - the ECO stage's tap log (every tap within 35 um, run r25)
   * - E3
     - The testbench of release 1.3 expects identity 0x4804 and 0 at 0x05
       in every run, so it fails on the patched design, and no test covered
       a read of scratch right after a ring reset or a write during a core
       reset.
     - high
     - The testbench patch models revision 1 and scratch from the interface
       manual and adds the reset, walking-bit and neighbour-register cases.
       Release 1.3's testbench stays as it is for release 1.3.
     - the ECO configuration's bench, gatesim and mutants (run r26), and
       the patched bench seen to fail on release 1.3's RTL
   * - E4
     - The plan said that the flit data's path to the node is longer than
       the ring tree's insertion at ff. It is about 0.7 ns against 2.04 ns.
       Hold is met because the ports' minimum input delay follows the ring
       clock's mean arrival, so the insertion cancels.
     - low
     - The plan gives that reason and the release's worst response-flop
       hold (+0.710 ns).
     - the ECO stage's hold check on the extracted wires (+0.275 ns on the
       new ends, run r25) and sign-off's slack check (run r26)
   * - E5
     - The antenna repair that the stage first held in reserve inserts
       diodes, which need free sites and are new cells that the keep list
       does not allow, with every start cell locked.
     - medium
     - An antenna violation stops the stage instead.
     - sign-off's antenna and frozen checks on the ECO (run r26)
   * - E6
     - The plan's tables disagreed with the stage: the keep table allowed
       only 61 cells where the targets allowed hold cells, each new flop
       takes the ``scan_en`` net of its nearest ring register (14 nets reach
       the node), and two sinks on an 11-sink leaf are 18% more sinks.
     - low
     - The tables allow delay cells only where hold needs them, name the
       ``scan_en`` nets, and give the leaf load by capacitance.
     - sign-off's frozen check on the ECO (run r26)
   * - E7
     - The specification's register table in section Ring node and
       crossings still showed revision 0 alone.
     - low
     - The table shows the revision field and scratch, and says which
       revision has them.
     - the documents

Spare cells and the pin contract
--------------------------------

P1 to P5 come from a review of release 1.5's plan (specification, sections
Spare cells and Floorplan, Pins) by a reader who had no part in it. The
reader worked three metal-only fixes on the first trial placement with 104
islands and a limit of 250 um (a status bit of the ring node read inverted,
an extra term in lane 0's votes, a readout entry's clock enable gated by a
new condition), with the timer at ss on the placement's wire estimates and
ideal clocks, and recomputed the plan's figures from the placed DEF and the
Liberty views. Sign-off itself was not run for the review. No fault was
found in the islands' room against the closure ECO stage's hold cells
(spares take 0.14% to 0.24% of a lane region, whose free area is 42%), in
the tied flop clocks against the tree builder and the project's clock check
(the 208 spare clock pins sit on tie nets, and the timer lists them only as
unclocked register pins), in the tie nets (31 inputs, 85 to 92 fF against
the tie cell's 1.92 pF limit, antenna ratio about 5), in the leakage (8.2 uW
at ss and 6 nW at tt for every island together, nothing switching, so no
change to the IR drop), or in the equivalence proof (the layout netlist with
the spares against the synthesized one, equivalent with 208 unpaired
registers on the layout side). The placed pins and rows matched the
contract exactly.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The slew derivation judged only the spare's output. A fix also hangs
       the new wire on the design's driver, and 79% of the logic cells and
       17,719 of the 18,362 flops are at drive 0 or 1. An extra term in lane
       0's magnitude bit 10 through an AND spare 173 um away took its
       ``xnor2_1`` driver to 1.027 ns of slew and the path from +0.711 to
       -0.601 ns at ss.
     - high
     - The limit is derived from both ends: 200 um, which ``sdfxtp_1``
       (216 um) and ``nand2_1`` (197 um) drive within 0.75 ns. The islands
       were made denser (138, at 200 um in the band), and the plan states
       the path cost of a fix and what a fix with a weaker driver does.
     - ``make spare-report`` on the final layout (worst distance per type
       against 200 um); the run record of release 1.5
   * - P2
     - A lane's vote enable does not exist in the netlist: synthesis
       removes every ``u_laneN.valid_stage``, which only an assertion of
       the crossbar reads. Gating one lane means gating its 11-bit
       magnitude, which takes the AND cells of two islands.
     - medium
     - None in the islands. The plan states that gating one lane's votes is
       not a planned metal-only fix, because the RTL keeps release 1.4's
       function and a lane enable belongs in the RTL.
     - the specification, section Spare cells
   * - P3
     - Spare flops far from any clock sink: 27 of 104 islands had no
       register within 200 um, up to 548 um away, where a leaf sized for
       65 fF would take 60 to 130 fF more and miss the 0.21 ns sink slew.
     - medium
     - The spare report gives each spare flop's distance to the nearest
       register, and the plan directs a fix that adds a register to an
       island near registers. The flops stay in every island so that the
       distance rule holds for every type.
     - ``make spare-report`` (the spare flops' distance figure)
   * - P4
     - The pin contract's rows were neither used nor checked: the rows
       follow from the margin setting, and a margin of 5 um would give rows
       other than the contract's 2,290 without an error.
     - low
     - The floorplan stage stops unless its rows, cut at the macros, are
       the contract's one for one. ``make check-pins`` compares the
       contract's abstract with the hand-off abstract.
     - the floorplan stage on a contract with one row moved (stops with
       "the floorplan's 2290 rows differ"), ``make check-pins-fault``
   * - P5
     - Figures of the plan were wrong: an island of 14 cells, not 16, the
       regions' island counts, the outline's size, the share of 1.57% of
       the standard-cell area, the rows' spacing in the band and the gap,
       the argument for the channels between macros, and the south edge
       channel under the gap, which held the worst points.
     - low
     - The section was rewritten with the figures of the second trial and
       an island row in the south edge channel under the gap.
     - ``make spare-report`` on the final layout

Ring node revision 2
--------------------

R2-1 to R2-7 come from a review of the ECO plan for release 1.6
(specification, section Ring node revision 2, with sections Spare cells,
Scan, Ring node and crossings and Minimum reset length, and the interface
manual's register table and Requests that meet) by a reader who had no part
in it. The reader worked the cases below on the netlists themselves:
release 1.5's routed netlist, the ECO's netlist and DEF as the stage built
them from commit c668181, and the synthesis of the patched RTL. The gate
functions were taken from the Liberty views. Sign-off was not run for the
review, and neither was the testbench, whose patch is not in the repository
(R2-1).

.. list-table::
   :header-rows: 1
   :widths: 16 34 34 16

   * - Case
     - How it was worked
     - Result
     - Extent
   * - tapped nets, function and polarity
     - Each of the 13 tapped nets traced back to ports and registers in
       release 1.5's routed netlist, and its truth table compared
       exhaustively with the RTL's term (up to 22 inputs). The geometry
       load (32 inputs) was compared on random vectors.
     - Every net has the function and polarity that the stage logs. The
       specification describes two of them wrongly (R2-3).
     - full
   * - each reset alone and both together at their minimum length
     - A cycle simulation of the ECO netlist's 123 ``ring_clk`` registers
       without delays, 2,048 random start states at once, the pin low for
       4 sampled edges and for 3 (the first edge lost to metastability),
       with control writes of Lock during the reset.
     - Lock is 0 when the ring reset ends, and ``ring_out_valid`` stays
       low through the synchronized reset. Lock's cone holds no ``clk``
       register and no ``rst_n`` term, so a core reset alone cannot
       change it.
     - ring side in full, core side in part
   * - first flit after each reset
     - In the same simulation, a geometry write on the first edge at
       which the distribution flop ``u_rst_ring.rst`` is low, a control
       write of 0x0003 on the next, then a geometry write, reads of
       control and identity, a write to control and a response flit to
       this node's address 1.
     - The geometry is taken, the control write sets Lock, the next
       geometry write is ignored and sets the geometry error, control
       reads 0x0002 after a write of 0, identity reads 0x4824, the write
       leaves as an all-zero idle flit and the response passes unchanged.
     - ring side in full
   * - hold at ff on the new paths
     - OpenSTA on the ECO's extracted minimum wires and on release 1.5's,
       with propagated clocks, 5% OCV and 0.05 ns hold uncertainty, every
       ``ring_clk`` end (D and SCD) before and after the change.
     - The stage's +0.259 ns at Lock's SCD is reproduced. Lock's D holds
       +0.399 ns from the ring reset, +0.419 ns from its own Q and about
       +1.06 ns from the flit. Of the 241 ends that release 1.5 has, none
       lost more than 0.01 ns (R2-2).
     - in part
   * - scan order of chain 7
     - SCD links traced from ``scan_in[7]`` to ``scan_out[7]`` through
       repeaters and inverters, in the ECO netlist and in release 1.5's.
     - 123 flops, Lock third between ``held[16]`` and ``held[12]``, every
       link of even inversion, every SCE on ``scan_en`` without
       inversion. Without Lock the order is release 1.5's.
     - full
   * - spares left near the ring node
     - Unused spares (output open) and their places in the ECO's DEF, by
       island.
     - No a21o or or2 within 200 um (R2-5).
     - full
   * - equivalence with the patched RTL
     - The layout proof's pairing read, and a proof of the ``ring_clk``
       domain without any pairing of Lock (R2-6).
     - The pairing is sound, and the proof holds without it after one
       cycle of the ring reset.
     - full for the ``ring_clk`` domain

The parts not worked are these. The core, the ``clk`` side of the crossings
and ``rst_n`` were not simulated at gate level, so a core reset alone and
both resets together rest on Lock's cone and on the project's own tests.
The simulation has no delays and models metastability only as a lost edge.
Hold was timed at ff in mode ``func`` alone, not at tt or in mode
``shift``, and setup was not timed again. The review's constraints
approximate the project's (clocks, derates, uncertainty and input delay),
and they reproduce the stage's +0.259 ns at Lock's SCD exactly.

The hold figures at ff, from each release's extraction, are given below.
A path from the flit counts from a minimum input delay of 0, so its slack
grows by the constraints' minimum input delay, the ring clock's mean arrival
(1.95 ns at ff on this extraction without OCV, 2.04 ns in section Clock
insertion delay).

====================================================== =========== ===========
End                                                    Release 1.5 ECO
====================================================== =========== ===========
``spare_ring_02_flop_0/SCD`` from ``held[16]``         unused      +0.259 ns
``spare_ring_02_flop_0/D`` from ``u_rst_ring.rst``     unused      +0.399 ns
``spare_ring_02_flop_0/D`` from its own Q              unused      +0.419 ns
``spare_ring_02_flop_0/D`` from ``ring_in_data[1]``    unused      -0.894 ns
``u_ring.u_config_sender.held[12]/SCD``                +0.25 ns    +0.33 ns
``u_ring.ring_out_data[1]/D`` from the flit            -0.99 ns    -0.99 ns
``u_ring.ring_out_data[4]/D`` from the flit            -0.94 ns    -0.95 ns
``u_ring.ring_out_data[5]/D`` from the flit            -1.02 ns    -0.95 ns
worst ``ring_clk`` end, a synchronizer's second stage  +0.18 ns    +0.18 ns
====================================================== =========== ===========

The flit path to Lock is longer than those to the response registers, so
the ECO adds no input path closer to the limit than release 1.5 already
has, and Lock holds about +1.06 ns from the flit. The ``ring_clk``
arrival at Lock's leaf grows by 5 ps.

No fault was found in the taps, in the new logic's next-state functions
(all 178 registers of the ring node and its crossings agree with the patched
RTL's synthesis on 16,384 random vectors, Lock paired), in the reset order
(Lock clears on the same distribution flop as the geometry, and a write that
meets the first cycle of ``ring_rst_early`` is undone by the reset after it),
in the scan chain, or in the ECO script's connections. The script takes
every input of a used spare off the tie net except the two that the forms
need there (the mux2's A1 and the o21a's A2), moves every load of the
geometry load and of response bit 1's read term to the new nets, leaves no
spare input open, and stops unless every instance keeps its master, place
and orientation.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Case and finding
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - No committed simulation sets, reads or resets Lock. ``eco/eco2.mk`` builds
       the patched testbench from ``eco/testbench.patch``, and
       ``eco/design.json`` names it for the ECO's sign-off bench, but the
       patch is not in the repository at commit 4b5d729. A clean checkout
       therefore cannot build the ECO's bench, and no run of the
       requirements' reset cases with Lock (each reset alone and both
       together at the minimum length, the first access after each reset)
       can be repeated from the repository.
     - high
     - Commit the patch with cases for the Lock rows of Requests that meet,
       each reset alone and both at their minimum length with Lock set,
       and a geometry write in the first ``ring_clk`` cycle after a ring
       reset, then run it on the RTL and on the ECO's netlist.
     - sign-off's bench on the ECO's configuration, ``make eco2-sources``
       from a clean checkout
   * - R2-2
     - The stage times only the ends that the new logic drives (the
       geometry registers, the geometry error, response bits 1, 4 and 5,
       Lock's D and SCD and ``held[12]``'s SCD). The ends behind the nets
       whose wires grew are not timed by it: ``_001245_`` (23 to 133 um),
       ``net2184`` (10 to 166 um), ``net10450`` (25 to 124 um),
       ``_001472_`` (34 to 133 um), ``net5126``, ``net320``, and the 13
       other sinks of ``clknet_leaf_0_ring_clk``. The specification's
       sentence "the worst hold after the change is Lock's SCD" holds only
       for the stage's list, because the worst ``ring_clk`` end is a
       synchronizer at +0.18 ns. The review's timing of all 241 ``ring_clk``
       ends of release 1.5 found none that lost more than 0.01 ns.
     - low
     - Add the loads of every changed net and the sinks of every changed
       leaf to the stage's list, or report the ``ring_clk`` group's worst
       slack before and after, and say in the Timing section which ends the
       table covers.
     - sign-off's slack check on the ECO
   * - R2-3
     - The Logic table calls address 1 "``in_address == 0x01`` of an own
       flit", and the Taps table calls ``_001245_`` an address literal
       shared "with the rest of the own-flit decode". In release 1.5's
       netlist ``_001245_`` is address bits 7:3 all 0, and
       ``eco2_net_address1`` compares the 8 address bits alone, without
       valid, node or op. The change is right because the set of Lock takes
       the own-flit write from ``net10450`` and response bit 1's read term
       ``_001276_`` is ORed in before the read qualification further down.
       A later fix that took ``eco2_net_address1`` as an own-flit decode
       would act on other nodes' flits and on responses.
     - low
     - Correct both rows: address 1 is the address compare alone, and the
       flit's own-write and own-read qualifications are applied by the
       terms it feeds.
     - the documents
   * - R2-4
     - The Scan section still says that chain 7 holds the 106 ``ring_clk``
       flops (run r10), and the Budgets table gives 106 on ``ring_clk``.
       Release 1.5's chain 7 holds 122 and release 1.6's 123.
     - low
     - Give 122 for release 1.5 and 123 for release 1.6, as the chain
       reports do.
     - the chain report, the scan shift check (chain 7: 123 flops, 5,154
       bits)
   * - R2-5
     - After the change no a21o or or2 is left within 200 um of the ring
       node's registers. Measured from their centre (3,258, 782 um), the
       nearest are in ``xbar_17`` (about 237 um) and ``slot_a_29`` (about
       253 um). ``slot_a_06`` (about 85 um) still holds and2, and3, buf,
       flop, two inv, mux2, two nand2 and o21a, and ``ring_02`` (about
       127 um) a buf and two nand2. A later fix of the ring node that needs
       an OR or an AND-OR has no spare of that type in reach.
     - low
     - None in metal for release 1.6. The Spare cells section should say
       that such a fix builds the function at ``slot_a_06`` from two inv
       and a nand2 (an OR) or two nand2 and an inv (an AND-OR), which its
       cells allow once, or takes ``xbar_17``'s cells with a driver of
       drive 2 or more.
     - ``make spare-report`` on the ECO's DEF, the pending rows for the
       or2 and a21o distances
   * - R2-6
     - The layout proof pairs Lock with ``u_ring.control_lock$_SDFFE_PP0P_``
       through ``registers.txt``, which the ECO stage writes, so the pairing
       comes from the same script as the change. A wrong pair makes a
       register-by-register proof fail, not pass, so the pairing is only a
       hint that the proof checks. Without it the checker found no relation
       and gave no answer (exit 2). The review proved the ``ring_clk``
       domain of the ECO's netlist equal to the patched synthesis with Lock
       unpaired: every other register starts equal to its namesake, both
       Locks start free, ``u_rst_ring.rst`` is 1 in the first cycle and
       ``scan_en`` is 0. From the next cycle every register and
       ``ring_out_valid``, and from the cycle after ``ring_out_data``, agree
       (unbounded proof, abc pdr). With the or2's Lock input moved to the
       tie net the same proof fails at step 3.
     - none
     - None needed. The specification could say that the pairing file is
       written by the stage and checked by the proof.
     - ``make eco2-equiv`` and ``make eco2-equiv-fault``
   * - R2-7
     - The stage marks every used spare not to be touched, Lock's flop
       among them. Section Spare cells leaves the spare flops unmarked,
       because the tree builder stops on a flop that may not be touched.
       No later stage runs the tree builder on the ECO's database, so
       nothing fails in release 1.6.
     - low
     - Leave Lock's flop unmarked like every other register, or state the
       exception in section Ring node revision 2.
     - the ECO stage

Fixes
~~~~~

=========== ===================================================================== ====================================
Finding     Fix as made                                                           Covered by
=========== ===================================================================== ====================================
R2-1        eco/testbench.patch is committed, written from the interface manual    sign-off's bench and gatesim on the
            with the Lock rows of Requests that meet, each reset alone and both    ECO's configuration; make
            at their minimum length with Lock set, and a geometry write in the     eco2-bench-on-base
            first ``ring_clk`` cycle after a ring reset
R2-2        the stage also times every ``ring_clk`` register and every end of the  the stage's ring_paths.txt in the
            block before and after, and the Timing section says which ends the     release's candidate run; sign-off's
            table covers                                                           slack check on the ECO
R2-3        the Logic and Taps rows give address 1 as the address compare alone,   the specification
            with a note on its qualification
R2-4        the Scan section and the Budgets give 122 flops in chain 7 for         the chain report, make
            release 1.5 and 123 for release 1.6                                    eco2-scan-shift
R2-5        section Ring node revision 2 lists the spares left near the ring node  make eco2-spare-report, the five
            and the distances held open                                            tb/pending rows
R2-6        none needed: the stage writes the pairing file, and a wrong pair       make eco2-equiv, make
            fails the register-by-register proof                                   eco2-equiv-fault
R2-7        each used spare keeps the marking that it had, so Lock's flop stays    the ECO stage
            unmarked like the other spare flops
=========== ===================================================================== ====================================
