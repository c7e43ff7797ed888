Tideway-HOG design review
=========================

The plan was reviewed before design work by readers who had no part in it.
Each finding below gives its failing case, its severity, the fix that the
specification now holds, and the test or run that covers it. Findings R1 to
R11 come from the first review of the plan and S1 to S5 from a second
review. Bench runs are named as in the testbench (``+test=NAME``).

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
     - sign-off power and IR on the workload (not run yet)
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
       chain of their own and the ``clk`` flops the other seven. Not built
       yet: the chains are stitched in the scan stage.
     - scan stitching check (not written yet)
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
