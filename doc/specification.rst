Tideway-HOG specification
=========================

Tideway-HOG computes histograms of oriented gradients over a luma stream for
the object classifier of a camera SoC. Pixels arrive four to a beat on an
AXI4-Stream port at 100 MHz. For every 8x8 cell the engine accumulates nine
16-bit orientation bins with trilinear interpolation, and each finished cell
leaves as one 144-bit beat on a second AXI4-Stream port. A configuration ring
on its own 25 MHz clock sets the frame geometry and the enable and reads the
status. The block is one flat level in sky130_fd_sc_hd, restricted to the
approved cell list, with twelve OpenRAM macros.

The ports and registers, with every case in which requests meet on one
resource, are specified in the interface manual (Tideway-HOG interface,
all sections). The review findings and the tests that cover them are in the
design review table (Tideway-HOG design review).

Level, clocks, modes and resets
-------------------------------

=================  ================  ===================================================
Item               Name              Value
=================  ================  ===================================================
level              ``tideway_hog``   one flat level, four ``hog_lane`` modules
                                     (``u_lane0`` to ``u_lane3``) in placement regions
core clock         ``clk``           10.0 ns in mode ``func``, 40.0 ns in mode ``shift``
ring clock         ``ring_clk``      40.0 ns in both modes, asynchronous to ``clk`` in
                                     ``func``
modes              ``func``,         ``shift`` holds ``scan_en`` at 1
                   ``shift``
core reset         ``rst_n``         active low, asynchronous at the pin, synchronized
                                     into ``clk``
ring reset         ``ring_rst_n``    active low, asynchronous at the pin, synchronized
                                     into ``ring_clk``
sizing parameter   ``LANES``         4. The value 2 is accepted by the plan but not
                                     implemented by this RTL (see Open items)
node identity      ``NODE_ID``       parameter of the top, 6 bits, default 1
=================  ================  ===================================================

Every flop is a plain D flop that becomes ``sdfxtp`` at scan insertion. A
register that needs a reset takes it synchronously from its domain's reset
synchronizer, which is two plain flops on the raw pin followed by one
distribution flop. Clock gates are ``sdlclkp`` with the test enable tied to
``scan_en``, behind the wrapper ``hog_clock_gate``. Synchronizers are two
flops behind the wrapper ``hog_sync``.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset clears its own domain in one cycle of the synchronized reset, because
every state register takes a synchronous reset and the clearing of the slots
is done after the reset by sweeps. The synchronized reset is high from the
third ``clk`` (or ``ring_clk``) edge after the pin falls until the third edge
after it rises. The flops behind ``pix_tready``, ``hist_tvalid`` and
``ring_out_valid`` clear one cycle earlier, from the synchronizer's second
stage, so that no port takes or gives a transfer in any cycle of the
synchronized reset. The pin must stay low long enough for the
two-flop synchronizer to see it in every case, including a first stage that
goes metastable.

=============== ============================
Reset            Minimum time low at the pin
=============== ============================
``rst_n``        4 cycles of ``clk`` (40 ns)
``ring_rst_n``   4 cycles of ``ring_clk`` (160 ns)
=============== ============================

Neither reset needs the other clock to run. The crossing loops restart from
idle on each side after that side's own reset (see Ring node and crossings).

Data path
---------

The pixel input accepts a beat, the line buffer supplies the two lines above
it, the gradient unit forms centred differences for the middle line, the four
lanes turn each pixel into eight votes, the crossbar sums the votes of a
group of pixels into cell updates, and the two histogram slots apply the
updates. Finished cells are emitted through the readout FIFO. Every stage
takes one new item per cycle and carries a valid bit. Work waits only at the
input, so the pipeline never stalls as a whole.

Pixel numbering
~~~~~~~~~~~~~~~

A frame is W pixels wide and H lines high, with W = 8 x ``width`` and
H = 8 x ``height`` from the geometry register (W from 64 to 1,920, H from 16
to 2,040). A line is W/4 beats. Byte k of beat n holds pixel x = 4n + k. Cell
column c holds pixels 8c to 8c+7, cell row r holds lines 8r to 8r+7, so a
frame has C = W/8 cell columns and R = H/8 cell rows.

Line buffer
~~~~~~~~~~~

``u_lb0`` and ``u_lb1`` hold one line each, 480 words for 1,920 pixels. Input
line y is written into ``u_lb0`` when y is even and into ``u_lb1`` when y is
odd, so while line y arrives the buffer of parity y still holds line y-2 and
the other holds line y-1. Port 1 reads and port 0 writes. Beat n of line y
reads word n of both buffers in the cycle it is taken, and its own word is
written into the buffer of parity y one cycle later, so a read and a write
never meet on one address in one cycle.

Input line y (y of 1 or more) produces gradient row y-1. Line 0 only writes.
After the last beat of a frame the engine runs the end-of-frame line at once:
W/4 steps that read both buffers and produce gradient row H-1 with the line
below replicated. The next frame's line 0 writes the buffer that held line
H-2 while the end-of-frame line reads it. The end-of-frame line runs one word
per cycle without stalls and starts no later than the next frame's beat 0, so
its read of each word comes first.

Gradients
~~~~~~~~~

For pixel (x, y) of an 8-bit luma frame p::

    gx = p(x+1, y) - p(x-1, y)
    gy = p(x, y+1) - p(x, y-1)

with the frame border replicated: p(-1, y) = p(0, y), p(W, y) = p(W-1, y),
p(x, -1) = p(x, 0) and p(x, H) = p(x, H-1). Both are 9-bit signed, from -255
to 255. The gradient unit holds one word of the middle line on each side of
the current one, so beat n of a gradient row is formed once word n+1 has been
read, or at once for the last beat of a line.

Orientation and magnitude
~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane runs the following steps on one pixel. All shifts of signed values
are arithmetic (floor).

1. Fold. If gy < 0, or gy = 0 and gx < 0, both are negated. Afterwards gy is
   0 or more, and gx is 0 or more when gy is 0. The flag ``flat`` is set when
   the folded gy is 0.
2. Quadrant. If the folded gx is negative, x0 = gy, y0 = -gx and z0 = 4,608
   (90 degrees). Otherwise x0 = gx, y0 = gy and z0 = 0. Now x0 and y0 lie in
   0 to 255.
3. Scale. X = 8 x0 and Y = 8 y0, 14-bit signed. Z is 15-bit signed. Angles
   are counted in units of 20/1,024 degrees, so 180 degrees is 9,216.
4. Ten vectoring iterations, i = 0 to 9::

       if Y >= 0:  X' = X + (Y >>> i);  Y' = Y - (X >>> i);  Z' = Z + A[i]
       else:       X' = X - (Y >>> i);  Y' = Y + (X >>> i);  Z' = Z - A[i]

   with A = 2304, 1360, 719, 365, 183, 92, 46, 23, 11, 6, each
   round(atan(2^-i) x 1,024 / 20 degrees).
5. Angle. theta = Z after the last iteration, or 0 when ``flat`` is set.
6. Magnitude. M = (X x 4,975 + 8,192) >> 14, an 11-bit value from 0 to 1,443
   in quarters of the gradient's L2 norm. 4,975 is round(K x 2^13) for the
   ten-iteration gain K = 0.607253.
7. Bins. t = theta - 512 (half a bin), and t = t + 9,216 when t is negative.
   The bin index is ``idx = t >> 10`` (0 to 8) and the fraction is
   ``frac = (t >> 4) & 63``. The lower bin is idx with weight 64 - frac, and
   the upper bin is idx + 1, or 0 when idx is 8, with weight frac.

Bin b therefore covers 20b to 20b+20 degrees and its centre is 20b+10. A
gradient with gy = 0 in either direction has theta = 0 and splits its vote
equally between bins 8 and 0.

Votes
~~~~~

Cell centres lie at 8i+3.5 in both directions. For pixel (x, y)::

    c  = (x - 4) >>> 3        dx = (x - 4) & 7
    r  = (y - 4) >>> 3        dy = (y - 4) & 7

The pixel votes into cell columns c (weight a0 = 15 - 2dx) and c+1
(a1 = 2dx + 1), and cell rows r (b0 = 15 - 2dy) and r+1 (b1 = 2dy + 1), all in
sixteenths. Column -1 and column C, row -1 and row R are discarded. With
h = 0 for the lower bin (weight w0 = 64 - frac) and h = 1 for the upper bin
(w1 = frac), the eight votes are::

    V[s][t][h] = (M x a_s x b_t x w_h + 8,192) >> 14

each an 11-bit value of at most 1,268, in quarters of a magnitude unit.

Groups and cell updates
~~~~~~~~~~~~~~~~~~~~~~~

Pixels 8g-4 to 8g+3 of one gradient row vote into the same two cell columns
(g-1 and g) and the same two cell rows. These eight pixels form group g. At
four lanes a group is beats 2g-1 and 2g, group 0 is beat 0 alone and group C
is beat W/4-1 alone. The crossbar sums, for each of the four cells and each
bin, the votes of the group's pixels into one delta of at most 8 x 1,268 =
10,144, carried as 16 bits.

A group gives each slot two operations in consecutive cycles: first the left
cell (column g-1), then the right cell (column g). An operation on a
discarded column is not issued. The single operation of a one-word group
(group 0 or group C) takes the second position, so that at a line end each
slot sees columns C-2, C-1, C-1 and then the next row's column 0 in four
consecutive cycles. The operations that a slot receives for one
gradient row are therefore on columns 0, 0, 1, 1, ..., C-1, C-1 in that
order. The first operation of a cell row on a cell is its first touch. It
comes from the right-cell operation of group c in the first gradient row of
the cell row, which is row 8r-4 (row 0 for cell row 0).

Bin arithmetic
~~~~~~~~~~~~~~

A bin is 16 bits. An update adds its delta with saturation at 65,535. A first
touch adds the delta to zero. Because every delta is non-negative, a finished
bin equals the minimum of 65,535 and the sum of its votes. A high-contrast
diagonal stripe pattern, p = 255 when ((x + y) >> 1) is odd and 0 otherwise,
saturates bin 2 of every inner cell.

Histogram slots and the update loop
-----------------------------------

Cell row r is kept in slot ``r0 XOR (r & 1)``, where r0 is the frame's row-0
slot (0 for ``u_slot_a``, 1 for ``u_slot_b``). A frame's r0 is the slot that
the previous frame's last cell row did not use, and slot A after a core reset
or an abandoned frame.

A cell's word is 160 bits over the five banks of its slot. Bank k (0 to 3)
holds bin 2k in bits 15:0 and bin 2k+1 in bits 31:16. Bank 4 holds bin 8 in
bits 15:0 and the tag in bits 31:16. The tag of a written word is
``0x8000 | r``, where r is the cell row. A swept word is all zeros.

Operations
~~~~~~~~~~

Every access to a slot is an operation with a column, two 16-bit deltas for
each bank and three flags.

============= ======= ===================================================
Operation     Flags   Effect on the word
============= ======= ===================================================
update        none    each bin += delta (saturating), tag kept
first touch   first   old word emitted if ``emit``; bins = delta, tag = row
sweep         first,  old word emitted if ``emit``; word cleared
              sweep
============= ======= ===================================================

Bank 4 treats the tag as its upper 16-bit lane. Its delta there is
``0x8000 | row`` for a first touch and 0 for an update or a sweep, so all five
banks have the same datapath.

The bank loop
~~~~~~~~~~~~~

Each bank has its own copy of the operation and its own adders, placed beside
its macro. Counting from the rising edge at which the operation's column
leaves the issue register:

===== ==========================================================================
Edge  Event
===== ==========================================================================
0     column to ``addr1``, ``csb1`` low unless the operation matched
1     macro latches the read. Data leave ``dout1`` after the falling edge
2     data register takes ``dout1``, or the forwarded sum when an operation two
      to four cycles older matched
2-3   select the sum of the operation one cycle older if it matched, else the
      data register. Add the deltas with saturation, or take the deltas alone
      for a first touch
3     sum register, forwarded to the next operation. The selected old word is
      registered for emission
4     write register, which drives ``din0``, ``addr0``, ``csb0`` and ``web0``
5     macro latches the write
===== ==========================================================================

An operation's read misses the writes of the operations issued in the four
cycles before it. One cycle before issue the bank compares the column with
those of the four operations in its pipeline and registers the matches. A
match one cycle back selects the sum register inside the loop. A match two,
three or four cycles back (the youngest wins) selects the sum register, the
write register or the history register at the data register's input, so the
loop itself holds only a 2:1 select, the 16-bit add and the saturation. An
operation with any match keeps ``csb1`` high. The operation four cycles back
writes on the same edge at which this read would be latched, so a read and a
write never meet on one address in one cycle, at any width or source gap.

Emission
~~~~~~~~

The first touches of cell rows 0 and 1 find a swept slot: they emit nothing
and check no tag. Every other first touch of cell row r emits the finished
cell (r-2, c). Two cell rows are emitted by sweeps:

* Row R-2 is swept, with emission, once gradient row H-5 has issued its last
  operation. Only row R-1 receives votes during gradient rows H-4 to H-1, so
  the slot of row R-2 is idle.
* Row R-1 is swept, with emission, once gradient row H-1 (the end-of-frame
  line) has issued its last operation.

A sweep issues at most one operation per cycle, over columns 0 to C-1 of the
frame it belongs to. Each emitted word carries its cell row and column, and
``hist_tlast`` is set on column C-1. The readout checks the tag of every
emitted word against ``0x8000 | row`` and sets the sticky tag error on a
mismatch. Cells therefore leave in raster order, frame after frame.

After a core reset both slots are swept together over all 256 words without
emission before the first beat is taken.

Pixel input and its conditions
------------------------------

``pix_tready`` comes from the skid buffer, which holds two beats. A beat in the
skid buffer is taken into the pipeline only when all of the following hold.

1. Credit. The beat may cause a first-touch emission (see Readout), and a
   FIFO entry is free to be reserved for it, or it causes none.
2. End-of-frame line. For line 1 of a frame, the previous frame's
   end-of-frame line has issued its last read, including the cycle of its
   last step. A frame narrower than the one
   before therefore waits (W_old - W_new)/4 cycles before its line 1.
3. Slot. For the first beat of line 1, the slot of cell row 0 is clean, and
   for the first beat of line 5, the slot of cell row 1 is clean. A slot is
   clean once the sweep of the row it last held has finished issuing, and
   stops being clean when its first cell row of a new frame is claimed by
   these lines.
4. Start-up. After a core reset, the reset sweeps have finished and the
   first configuration word has arrived from the ring.

With frames of one size back to back and ``hist_tready`` high, none of these
holds a beat, so the engine takes one beat per cycle.

Frames
~~~~~~

A beat with ``pix_tuser`` starts a frame. Enable and geometry are sampled from
the core's copy of the control and geometry registers when that beat leaves
the skid buffer, which after an abandonment is later than its handshake. When
enable is 0 the whole frame is taken and dropped. Outside a frame (after a
reset, after the last beat of a frame, or in a dropped frame) beats without
``pix_tuser`` are taken and dropped. A dropped frame leaves the row-0 slot
choice unchanged, and a ``pix_tuser`` beat inside it starts a new frame
without an error.

Of an abandoned frame's last, incomplete gradient row, the words whose right
neighbour arrived are processed. The last word taken has none and is
dropped.

A malformed frame sets the sticky frame error. ``pix_tlast`` is checked on
every beat of an active frame: set on a beat other than the last of a line,
or clear on the last beat of a line, it is an error and is otherwise ignored,
because the geometry governs the line length. A ``pix_tuser`` beat in the
middle of an active frame abandons that frame:

1. The beat with ``pix_tuser`` waits in the skid buffer. When the previous
   frame's end-of-frame line is still running, the abandonment starts after
   its last step.
2. All beats taken before it are processed normally, including the emissions
   and sweeps that they cause. The previous frame's last row is therefore
   emitted in full.
3. A row whose emission has begun (by first touches or by a sweep) is then
   emitted to its last column, with ``hist_tlast``.
4. Both slots are swept without emission over the abandoned frame's width,
   and the waiting beat starts a new frame.

A beat taken before the abandonment can hold a FIFO reservation whose first
touch never happens, because the last word taken of the incomplete row is
dropped. The control counts the reservations not yet used by first-touch
emissions and releases them when the drain ends. The cell concerned leaves
through step 3 instead, on the sweep's own reservation. The drain of
DRAIN_CYCLES (64) covers the whole pipeline only because the abandonment
waits for a running end-of-frame line.

Readout
-------

The readout holds a FIFO of 32 entries of 161 bits (144 of bins, 16 of
coordinates and ``hist_tlast``) in flops behind clock gates, one gate for
each entry, and a skid buffer on ``hist_*``. Every emission has a FIFO entry
reserved for it before its operation starts:

* An input beat that completes a group in a first-touch gradient row of cell
  rows 2 to R-1 reserves one entry when it is taken. These are beats 0, 2,
  4, ..., W/4-2 of input lines 8r-3 for r from 2 to R-1. Line H-3 reserves
  nothing, because cell row R is discarded and row R-2 leaves through a
  sweep that reserves its own entries.
* A sweep operation with emission reserves its entry when it is issued, and
  pauses while no entry is free.

An entry is released when its beat leaves on ``hist_*``. The input may
take the last free entry; a sweep that would reserve in the same cycle waits
one cycle. The FIFO can therefore never overflow, and no cell in flight is
lost under back-pressure.

Depth
~~~~~

At full rate a first-touch row reserves one entry every two cycles, and each
entry is held from the taking of its beat until its FIFO entry drains, which
is the pipeline latency L (under 50 cycles, see Latency). With
``hist_tready`` high the number of reservations outstanding is at most
L/2 + 2, under 32, so credit never holds a beat at full rate.

Ring node and crossings
-----------------------

A flit is ``{op[1:0], node[5:0], address[7:0], data[15:0]}`` on
``ring_in_data[31:0]``, with op 0 idle, 1 write, 2 read request and 3 read
response. Every flit is registered once and leaves one ``ring_clk`` cycle
later. A flit for another node, an idle flit and a read response pass
unchanged. A read request for this node leaves as a read response with the
register's value in the data field. A write for this node leaves as an idle
flit with all other fields zero. While the ring domain is in reset,
``ring_out_valid`` is low and arriving flits are dropped.

======== ============================================ =========================
Address  Register                                     Access
======== ============================================ =========================
0x00     identity: 0x48 in bits 15:8, the ring node's    read
         revision in 7:4, LANES in 3:0
0x01     control, bit 0 enable, bit 1 lock (from      read, write; lock: write
         revision 2)                                  1 to set
0x02     geometry: width/8 in bits 7:0 (8 to 240),     read, write
         height/8 in bits 15:8 (2 to 255)
0x03     status: bit 0 busy, bit 1 geometry error,     read, write 1 to clear
         bit 2 tag error, bit 3 frame error
0x04     frames completed, 16 bits, wrapping          read
0x05     scratch, 16 bits, from revision 1             read, write
======== ============================================ =========================

The reset values are 0 for control and scratch and 135/240 for geometry
(1,920 x 1,080). A geometry write outside the range leaves the register
unchanged and sets the geometry error. Other addresses read as 0 and ignore
writes. Release 1.3 is revision 0, which reads 0 in identity bits 7:4 and at
0x05. Revision 1 (section Ring node revision 1) reads 1 there and adds the
scratch register, which only the ring reset clears. Revision 2 (section Ring
node revision 2) reads 2 there and adds the geometry lock.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

The control and geometry words (17 bits) cross to ``clk`` in a four-phase
request and acknowledge loop that runs all the time. The ring side loads its
held word only while both its request and the synchronized acknowledge are
low, then raises the request. The core side takes the word when the
synchronized request is high and its acknowledge is low, then raises the
acknowledge. The held word has no reset. Each side restarts from idle after
its own reset, and a held word that is loaded is never changed while its
request is high, so the core always takes a whole word that the ring had at
one time. The core's copy is marked valid at its first capture after a core
reset.

Restarting from idle is not enough by itself. After its own reset a side
waits before it loads or takes a word: 4 cycles of ``ring_clk`` on the ring
side and 24 cycles of ``clk`` on the core side. Without the wait, a sender
reset alone can change the held word while the other side's synchronizer
still shows the old request, and a receiver reset right after a capture
takes the same request twice, which the sender reads as the acknowledge of
its next word. Behind a minimum reset the wait lasts at least 270 ns on
either side, which covers the four cycles of each clock that a cut-short
handshake needs to cross both ways.

A round takes 6 cycles of ``ring_clk`` (240 ns). A write that just misses a
load waits one round of exactly 6 ``ring_clk`` cycles, and the core takes the
next word within 3 ``clk`` edges of its request, which gives the bound of the
Tideway-HOG interface, section Timing of configuration. A core event sets the
ring's sticky bit within 10 cycles of ``ring_clk`` plus 2 of ``clk`` of the
``clk`` edge that records it (the take of a beat with a misplaced
``pix_tlast``, or the start of an abandonment). The event is pending 2
``clk`` cycles after it is recorded, the ring takes a status word every 6
``ring_clk`` cycles and at most 3 after its load, and the sticky bit is set
one ``ring_clk`` cycle after the take. After a reset the wait adds to these.

Status crossing
~~~~~~~~~~~~~~~

Busy, the frame count and two event bits (tag error, frame error) return the
same way. The core's event bits are set by errors and cleared when they are
loaded into a held word, so each event is carried once. The ring ORs them
into its sticky status bits. A write of 1 to a status bit that is sampled
on the ``ring_clk`` edge at which a new event of that kind sets the bit
leaves it set. An event that the core
records before a core reset and that the ring has not yet taken is lost with
the reset. Busy and the frame count read 0 after a ring reset until the
first status word arrives.

Busy is set while a frame is active at the input, an end-of-frame line or a
sweep runs, an abandonment is in progress, or the FIFO or its skid buffer
holds a beat. Busy does not count operations in the pipeline, so it can read
0 between the end-of-frame line's last step and the start of the row R-1
sweep. The frame count rises by one when the sweep of a frame's row
R-1 finishes issuing, so abandoned and dropped frames are not counted. It
restarts from 0 after a core reset.

Scan
----

Every flop becomes ``sdfxtp`` after the floorplan, with SCE on ``scan_en``.
After a first global placement the flops are stitched by location into eight
chains from ``scan_in[i]`` to ``scan_out[i]``. No lockup latch is approved,
and on the chip ``clk`` and ``ring_clk`` have trees of their own, so a chain
that passed from one clock's flops to the other's would see the skew between
the two trees as a hold margin on every shift. No chain therefore crosses
between the clocks: chain 7 holds the 123 ``ring_clk`` flops and chains 0 to
6 share the 18,240 ``clk`` flops, 2,605 or 2,606 each (release 1.7's
stitching). Each clock's flops are
cut by height into one strip per chain, and a chain runs east along the
north half of its strip and back west along the south half, so that both
ends lie at the west edge beside the scan ports. No chain ends on a
synchronizer's first stage, and every chain ends on a flop that the reset
sets, so that no scan output is unknown after a reset. ``scan_en`` reaches
its 18,295 loads through a buffer tree built by the placement's repair. In
mode ``shift`` both clocks run at 40 ns and are timed as one tester clock,
and the scan ports of chain 7 are timed on ``ring_clk`` in mode ``func``.

Latency
-------

Measured from the cycle in which a beat is taken, in cycles of ``clk``.
These are the RTL's figures, and the pipeline latency L is their sum.

=============================== ========
Stage                           Cycles
=============================== ========
line buffer read and align      3
gradient window                 2
lane (``LANE_LATENCY``)         16
crossbar and group merge        3
control mux                     1
transport to a bank             2
bank to the sum register        4
return transport                2
readout to the FIFO             1
=============================== ========

Protocol models
---------------

Two Murphi models, run by ``make model`` outside CI, check the slot protocol
at the smallest sizes at which requests collide.

The slot lifecycle model (three columns, four cell rows, three frames, a
FIFO of two entries and a pipeline of three groups) sends one group for each
band and column through an in-order pipeline. Band b carries the first touch
of cell row b and the last update of cell row b-1, so each cell takes two
votes. The control sweeps rows R-2 and R-1 and abandons a frame at any
point, and the FIFO drains at any time. A second run uses three cell rows, so
that the row-0 slot alternates between frames. The model checks that a cell
takes each vote once, that no message reaches a cell in a state that does
not expect it, that cells leave in raster order with no row cut short, that
every frame that is not abandoned leaves whole, that no emission lacks a
reserved FIFO entry, and that nothing deadlocks. It leaves out the pixel
data, saturation, disabled frames, ``pix_tlast`` errors and resets, which
the testbench covers.

The bank pipeline model runs one bank cycle by cycle with the stages and
tables of the bank loop, on three columns, with an operation or an idle
cycle at every edge. Each operation adds 1 modulo 4 (a first touch sets 1),
so a lost or doubled update shows. It checks that the old word of every
operation includes every earlier operation on its column, and that a read
and a write never meet on one address in one cycle. It explores 5.9 million
states in about two minutes on two threads.

The models settled four rules of this specification, and each model fails
when its rule is removed:

=============================================== ===========================================
Rule removed                                    Failure
=============================================== ===========================================
comparator depth four (only three)              read and write on one address in one cycle
reservation by emitting sweep operations        emission without a reserved entry
input condition 3 (clean slot for lines 1, 5)   first touch of row 0 or 1 on an unswept cell
finishing a row whose emission began            row left half emitted at abandonment
=============================================== ===========================================

The last three correspond to the testbench runs ``backpressure``, ``widths``
and ``malformed``.

Floorplan
---------

The outline is 4,459.69 x 1,274.20 um (aspect 3.50, 5.68 mm2), fixed at RTL
freeze. It follows from the first synthesis at four lanes (52,993 cells of
0.62 mm2) and the macros (2.48 mm2) at 55% of the core, and the floorplan of
run r10 measured 55.1%. The plan's first figure, 4,800 x 1,372 um, assumed
85,000 cells. Utilization is cell area plus macro area over core area,
measured by the project's own script.
Signals use met1 to met4, met5 carries only the power straps, so no signal
crosses a macro and every connection runs through channels.

The macros stay unturned, because turned 90 degrees their met4 supply stripes
would lie parallel to the horizontal met5 straps. They may be mirrored. Every
macro has a channel on all four sides: at least 60 um between macros and
about 40 um of standard-cell rows between a macro row and the outline.

=============== ==============================================================
Region          Contents
=============== ==============================================================
north row       slot A banks 0 to 4 and the two line-buffer macros, mirrored
                about x so that ``dout1`` faces south into the band. The line
                buffers sit in the middle under the pixel pins
south row       slot B banks 0 to 4, unmirrored so that ``dout1`` faces north,
                with a gap of about 1,700 um in the middle for the readout and
                the histogram pins
band            about 480 um between the rows across the whole width. Bank
                slices line its edges beside each ``dout1``. The gradients,
                the lanes (one placement region each), the crossbar and the
                control sit in the middle. The ring node is placed by its
                connections, at x 3,059 to 3,253 um in release 1.3
edge channels   the write registers beside each bank's ``din0``, the pixel
                input registers
west and east   clock and reset entry, scan ports and ring input on the west,
                ring output on the east
=============== ==============================================================

The crossbar sends each slot's operations outwards to both ends and the
emitted words return to the readout in the middle. The farthest bank is
about 2.2 mm from the crossbar, so these paths carry two register stages each
way and a register at each bank, outside the loop. A bank's write path runs
from its sum register around the macro's side to the write register beside
``din0``, about 0.8 mm in one cycle. The final coordinates are derived from
the macros' pin positions by the floorplan script and recorded in the run
records.

Pins
~~~~

The pins are the agreement with chip integration. The outline, the rows and
every pin's layer, shape and place are held in the pin contract
(``constraints/pins.def``), which ``scripts/pin_contract.py`` generated from
release 1.4's final layout, whose pins release 1.3 placed. The floorplan
stage takes the die and the pins from it and fixes the pins, so the placer
sees the final pins from the start, and it stops unless its rows, cut at the
macros, are the contract's one for one. The pins change only in a new
revision of the agreement, made by generating the contract again.
``make check-pins`` compares an abstract of the contract with the hand-off
abstract (outline, pins, and each pin's direction, layers and shapes).


Power
-----

The block has one supply pair, ``VDD`` and ``VSS`` at 1.8 V, and the grid
has met1 rails, met4 straps (1.6 um wide at a pitch of 55.2 um) and met5
straps (1.6 um wide at a pitch of 27.2 um) over the whole block. The met5
straps are the block's supply pins, where the chip's straps land, and they
cross every macro's met4 supply stripes, so each macro joins the grid
through via4 at the crossings. The static IR drop limit is 3% per rail
(54 mV), shared between the block and the chip.

Consumption
~~~~~~~~~~~

Release 1.1 drew 241.1 mW at tt over the workload (sign-off run r16, layout
of commit 7d4999c). The figure is the sign-off power check's: every
instance's power from the timer at tt, with the workload's activity on 100%
of 261,700 pins and extracted parasitics, plus 5 mW for each of the twelve
macros, which the specification allows for IR analysis and sign-off adds to
the macros' own views. ``make power-breakdown`` sums the check's instance
table by unit and kind. A cell whose name does not carry its unit (logic
that synthesis flattened, and the router's repair buffers) is counted with
the unit whose register or macro it feeds.

======================== ======== ====== ======= ======= ======= ======== ========
Unit                     Cells    Regs   Logic   Repair  Clock   Macro    Total
======================== ======== ====== ======= ======= ======= ======== ========
clock network            3,884                           35.96            35.96
``hog_xbar``             14,646   11.23  2.22    4.69                     18.15
``hog_linebuf``          1,109    2.07   0.27    1.51            11.16    15.00
``hog_lane``, each       5,006    5.49   2.13    0.46                     8.09
``hog_bank``, each       996      1.50   0.17    0.28            3.86     5.81
``hog_slot``, each       1,338    3.95   0.01    0.39                     4.34
``hog_readout``          13,269   1.97   0.19    1.95                     4.11
``hog_ctrl``             1,805    2.08   0.31    0.33                     2.72
``hog_grad``             898      1.39   0.44    0.21                     2.04
port buffers             1,274           0.03    1.80                     1.83
``hog_pix_in``           852      0.84   0.16    0.17                     1.16
``hog_ring``             878      0.35   0.03    0.58                     0.95
macro allowance                                                  60.00    60.00
total                                                                     241.07
======================== ======== ====== ======= ======= ======= ======== ========

Figures are in mW. By kind, registers take 58.8 mW of internal power and
6.0 mW of switching, logic 5.8 and 8.1, repair buffers 2.8 and 13.8, the
clock network 13.8 and 22.2, and the macros 49.4 of internal power from their
views. Leakage is 0.13 mW in all.

Three facts carry most of the figure. First, a register's clock pin costs
about 4.4 uW whether or not it loads, and 13,170 of the 18,322 registers
are clocked in every cycle, so registers draw 64.3 mW while their outputs
change in only 4 to 16% of cycles (0.04 toggles per cycle in the crossbar,
0.16 in the lanes). The 5,152 readout entries behind their clock gates draw
0.47 mW. Second, the macros' views charge 9.6 pJ for every edge at each clock
pin, read or not, so each bank draws 3.86 mW and each line-buffer macro
5.58 mW, while a bank's write port is selected in 85% of cycles and its
read port in 45%, and a line-buffer macro's write port in 46%. Third, the
long buses pay in repair buffers: the crossbar's update buses to the slots
(0.05 to 0.08 toggles per cycle on 160 bits) and the return of emitted words
(0.085 toggles per cycle on 160 bits, though a word is emitted in only 2.9%
of cycles) cross millimetres.

The first estimate of 150 mW (a design review finding of the plan) took the
macros at the 5 mW each that the specification gives for IR analysis and the
logic at 90 mW from its registers' clock pins. Sign-off counts both the
macros' own views (49.8 mW) and the 60 mW allowance, so 50 mW of the
difference is macro power counted twice by design. The rest is logic and
clock: 131.3 mW against 90, because the estimate left out the clock
network (36.0 mW), the repair buffers (16.6 mW) and the data switching.

Recovery
~~~~~~~~

The changes below stop clocks that load nothing. Each gate is an instance of
the clock-gate wrapper, whose test enable is ``scan_en``, so every register
and macro port is clocked in shift as before. No output changes in any
cycle: every gate's enable is true in each cycle whose load an output or a
later valid operation can see. Savings are estimated from the breakdown at
5.0 uW for each register whose clock stops (clock pin and leaf wire), less
2.7 uW for each gate (the readout's gates in run r16).

A macro port needs more than its select. The macro latches its select at its
own clock edge, and a read port that stays selected keeps the last row's
wordline open with its bitlines not precharged, so a later write into that
row is lost (a transistor-level slice of the macro's column, at ss and fs).
Every macro port is therefore clocked in the cycles that select it, in the
cycle after each of them, which deselects it, and throughout a reset. The
wrappers assert that no write meets a row that a port left selected.

==== ============================================== ========== ======== ==================================================
Item Change                                         Share      Saving   Cost
==== ============================================== ========== ======== ==================================================
P1   a gate on each macro port, enabled by that     port busy  8.5 mW   24 gates and 24 flops. The macro clock pins arrive
     port's select, by the select of the cycle      or just             a gate delay later unless the tree absorbs it. The
     before and by the reset                        left                line buffer's read select comes from logic, so its
                                                                        gating check is about 0.4 ns tighter at ss than
                                                                        the macro's own select setup
P2   the emission return in each slot: each bank's  2.9%,      4.3 mW   22 gates, enabled by the valid bits of the emission
     two return stages by the emission's valid at   about 10%           line. No timing path lengthens
     that stage, and the emission fields while an
     emission is in flight
P3   each bank's old-word register, loaded only by  about 4%   1.5 mW   10 gates, enabled by a valid operation that adds
     a first touch in the data stage                                    to neither select term
P4   the readout's spare register, loaded only when 5.8%       0.75 mW  one gate. hist_tready stays off the gate, so it
     the FIFO is read                                                   still loads flops only
P5   the crossbar's held sums, by their existing    40%        1.4 mW   4 gates, one a cell
     enable (a stored odd word)
==== ============================================== ========== ======== ==================================================

P1's saving is what the ports' idle cycles leave once the deselecting
edges are kept: 2.9 mW on the banks' write ports, 3.0 mW on the line
buffer's, 2.3 mW on the banks' read ports and 0.4 mW on the line buffer's.
The savings add up to 16.4 mW, so the release's power aim is 225 mW at tt
over the workload, in sign-off's terms and with the 60 mW allowance. The aim
is judged first with the flow's estimate at global route and then by
sign-off.

Other waste that the breakdown shows was weighed and left:

* The lanes' and the crossbar's pipelines hold valid data in 92% of cycles,
  so gating them by their valid bits saves 8% of 27 mW (about 1.7 mW) for
  some 80 gates and their skew, and isolating their operands saves less,
  because invalid cycles are as rare.
* The read whose word is dropped (first touches of cell rows 0 and 1, and
  sweeps without emission) is about 1.5% of bank reads, under 0.2 mW.
* The histogram output register loads the FIFO head in every cycle in
  which ``hist_tready`` is high. Stopping it would change ``hist_tdata``
  while ``hist_tvalid`` is low, and the ports stay exactly as they are.
* The repair buffers (16.6 mW) serve the long update and return buses,
  whose lengths the floorplan sets. The clock network's own buffers and wire
  were the subject of the clock trials (section Clock distribution). Both
  fall only with the loads that the gates stop.

Result
~~~~~~

Release 1.2 draws 220.6 mW at tt over the workload (sign-off run r19), 20.5
mW below release 1.1 and inside the aim of 225 mW. The gates stop the
clocks of 7,013 of the 18,346 registers in the cycles that load nothing,
against 5,152 before.

======================== ============ ============ ============
Figure (mW)              release 1.1  release 1.2  change
======================== ============ ============ ============
registers                64.81        57.58        -7.23
logic                    13.90        14.61        +0.71
repair buffers           16.60        13.92        -2.68
clock network            35.97        33.57        -2.40
macros, own views        49.79        40.93        -8.86
macro allowance          60.00        60.00
total                    241.07       220.60       -20.47
======================== ============ ============ ============

The macro ports' gates saved 8.9 mW against the plan's 8.5, and the
registers behind the other gates 7.2 mW against 7.9. The rest came from
what the plan did not count: the return of emitted words and the spare
register no longer switch their long wires in every cycle (2.7 mW of
repair-buffer switching), and the clock network drives fewer active loads
(2.4 mW). The clock network still takes 33.6 mW against the aim of 30 mW,
which stays open. By unit, the line buffer fell from 15.0 to 11.7 mW, each
bank from 5.8 to 5.2 mW, each slot from 4.3 to 2.3 mW, the readout from 4.1
to 1.5 mW and the crossbar from 18.2 to 17.0 mW; the lanes are unchanged at
8.1 mW each.

Decoupling
~~~~~~~~~~

Decap cells of the approved list (``decap_12``, ``decap_8``, ``decap_6`` and
``decap_4``) fill part of the free rows before detailed routing. The
amount is set by the charge that the clock network draws at each rising
edge, because the clock tree and the registers' clock pins switch together
within a few hundred picoseconds of the edge, faster than the grid above
can follow. The clock network's 35 mW at tt (run r10) is 194 pC per cycle
at 1.8 V and 100 MHz, and holding the local droop of that charge to 10% of
the supply (180 mV) takes 1.1 nF. Each cell's capacitance is its gate
capacitance from the kit's netlists at about 8.4 fF per um2 of gate
(``decap_12`` 56 fF, ``decap_8`` 34 fF, ``decap_6`` 24 fF, ``decap_4``
12 fF), so 1.1 nF is about 28,000 cells and 0.32 mm2, a seventh of the free
area (27,671 cells in run r13). They are placed where a static analysis of
the placed design finds the largest drop, which is where the current is densest: the readout in
the south gap, the lanes in the middle of the band and the bank slices
along its edges. The remaining free sites take filler cells after routing.

Clock distribution
------------------

``clk`` enters at the west edge (pin at x = 0.4 um, y = 569 um) and
``ring_clk`` just above it (y = 786 um). Each clock has one tree, built by the
tree builder from its pin out of ``clkbuf_8`` at the root and ``clkbuf_4``
and ``clkbuf_8`` below, on met3 and met4. The tree reaches every register
clock pin, every clock gate and, through their gates, the 24 SRAM clock
pins, and balances the gated branches against the rest. A designed distribution
(a trunk, column taps and clustered leaves) was analysed and tried for
release 1.1 and did not beat this tree (section Designed distribution), so
the tree from the pin stands, and its skew target is open.

The readout's 32 clock gates each serve one FIFO entry of 161 flops, which
are placed as rows of the south gap (section Readout entry rows). Each gate
is copied once for every 400 um strip that its flops occupy, three for an
entry, and every copy drives only its own strip, so that the gated trees
stay local.

The gates of the power recovery (section Recovery) serve smaller groups:
a bank's return stage, a slot's emission fields, a bank's old word, a cell's
held sums, the readout's spare register and each macro port. They are copied
by strip in the same way. A gate that drives registers itself and leaves
them more than ``CLOCK_LEAF_SLEW`` of slew at the tree stage grows to
``sdlclkp_4``, and a leaf with one sink is never copied.

Each SRAM clock pin is driven by a gate of its own, sized to ``sdlclkp_4``
and kept from the repairs, which otherwise size it down to spare load on
its enable. No read or write path needs an offset: the read data leave
``dout1`` after the falling edge and are registered beside the macro half a
cycle later, and the address, mask and write data are launched from
registers beside the macro's pins. The pins are therefore balanced with the
registers, as the next section describes.

Macro branches
~~~~~~~~~~~~~~

Global placement puts each macro gate beside the logic of its enable, up
to 560 um from its pin and often across the macro from it. Release 1.2's
tree builder then drove half of the pins through a clock buffer in the
channel between, 113 to 345 um from the pin, so that one pin saw 0.248 ns
of slew at ss and the line buffer's write ports arrived up to 0.575 ns
after the registers' mean (run r21). The tree stage therefore builds each
macro branch itself:

#. Each gate is placed in the rows just outside the macro's keep-out at its
   pin's edge, level with the pin, from the pin's shape, and drives the
   pin through about 15 um of wire. ``sdlclkp_4`` into one pin and that
   wire gives about 0.12 ns of slew at ss, against the sink limit of 0.21.
#. The gates' clock inputs are left off the clock net while the tree
   builder runs. Placed at their pins, some of them beyond the last
   register, the gates otherwise led the builder to cluster the whole tree
   into smaller leaves (4,494 clock buffers against 3,112, run r22).
#. Each gate is then hung on the built tree, on a net of the ungated tree
   only, traced from the port through clock buffers, so that no macro
   clock passes another gate. Of the nets within ``MACRO_CLOCK_REACH``
   (200 um), or the nearest twelve where fewer lie within it, the gate
   takes the one whose arrival, with the gate's own delay to the pin,
   comes nearest the registers' mean at ss. A net that drives registers
   counts 0.2 ns worse, because the gate's wire slows their clock. Up to
   six nets are tried on the placement's estimate, and the best is kept.
#. A pin still more than ``MACRO_CLOCK_WINDOW`` (0.15 ns) early gets up to
   two ``clkbuf_2`` in front of its gate.
#. On the routed design the ECO stage times every pin on the extracted
   wires and mends each one more than ``ECO_MACRO_WINDOW`` (0.3 ns) from
   the mean at ss at its gate: a ``clkbuf_2`` in front of an early gate, and
   a late gate taken to the net above its driver. The changed nets are
   routed again.

The last step is there because routing moved single pins by up to 0.52 ns
against the registers' mean from the tree stage's estimate (trial B of run
r22, review finding M1), where the tree stage's window had left 0.25 ns for
it. The aims are the clock check's targets at every SRAM pin: sink slew
within 0.21, 0.13 and 0.10 ns and an offset within 0.4, 0.25 and 0.15 ns of
the registers' mean at ss, tt and ff. Trial D of run r22 met both at every
corner: the pins' slew is 0.110 to 0.121 ns at ss and at most 0.069 ns at
tt, and their offsets lie within -0.265 to +0.240 ns at ss, -0.148 to
+0.116 ns at tt and -0.097 to +0.063 ns at ff, after the ECO stage padded
four pins that routing had left 0.32 to 0.41 ns early.

Room for the ECO stage
~~~~~~~~~~~~~~~~~~~~~~

The ECO stage mends the last hold and slew misses on the routed design
with every other cell locked, so that only new and resized cells move. In
trials 5 and 10 of run r18 its delay cells found no place (DPL-0036). Run
r21 found every failing cell in front of a lane register: such a cell
joins its lane's placement group and must stay in the lane's region, whose
rows are 58 to 60% logic and 14 to 15% decap cells, with the rest in gaps
of two sites that the placement padding leaves. A delay cell needs eight.
Beside the macros, where the SRAM input ends cluster, 25 to 97% of the
rows within 40 um of an edge are free.

Before it legalizes, the ECO stage therefore removes the decap cells
within ``ECO_DECAP_CLEARANCE`` (10 um) of each new or resized cell, in its
row and the rows next to it, and leaves the ordinary logic cells there free
to give way. Clock cells, the cells kept from the repairs and taps stay
locked, and every cell that moves has its nets routed again. Where a lane
register has only registers and clock cells beside it, the legalization
fails, and it is tried again with 25 and then 50 um of clearance
(``ECO_CLEARANCE_STEPS``), and last with the failing delay cells as
``clkbuf_1``. Moves are held to 20 um where legality allows, and each is
logged. A cell that still finds no place stops the stage with its name.

On release 1.2's routed database this placed all 40 and all 114 delay
cells of trials 10 and 5, for 1.7 and 7.6 pF of the 1,100 pF of decap
cells, and on trial B's it placed a delay cell in front of each of the 112
lane registers with the least room, at the second clearance (run r22).
The aim is that no trial stops in the ECO stage's placement, and that the
stage's decap loss stays under 1% of the total. No trial of run r22 or
later stopped there.

Readout entry rows
~~~~~~~~~~~~~~~~~~

The readout's gated leaves are sparse because its FIFO entries are
interleaved across the south gap (section Designed distribution). Placing
each entry as one row of the gap, with a bit at the same x in every entry,
makes each entry's gated leaves as dense as the lanes' and puts the read
multiplexer of each bit in one column. The placement step runs after the
first global placement and finds the entry registers by name. A row of
the gap takes 122 registers between its tap cells, so an entry takes two
rows of 81, and the 32 entries share 128 of the gap's 145 rows at four
rows each, centred (x = 1,936 to 3,050 um, y = 76 to 424 um). Two rows in
four stay free for the read multiplexer. Each bit keeps one x in every
entry, in the west-to-east order that the first placement gave the bits.
The registers are held fixed through the timing-driven placement and its
repair and then released (``READOUT_ROWS``).

The step was judged at global route against the readout's read path, the
block's critical path at ss, and after routing, in a build with the other
two changes (review finding M5). With the rows, the entry gates' subtrees
hold 480 clock buffers and 71 mm of wire, against 1,436 and 261 mm, and
the read path reads +0.73 ns after the ECO stage, against +0.174 ns in
release 1.2 (trial D of run r22). The job's aims of 2,000 clock buffers and
30 mW of clock power at tt are not met: the tree has 2,248 buffers, and the
gated leaves switch in only 0.18% of cycles, so the clock power is set by
the always-clocked tree (32.6 mW in the flow's estimate).

Sink map
~~~~~~~~

The sinks of ``clk`` on release 1.0's routed layout (run r14), by region,
with the spread of their pins and their clock pin capacitance at tt. Area is
the area of the 50 um squares that hold at least one sink. The band lies
between y = 450 and 813 um, the south gap between x = 1,656 and 3,356 um,
and the edge channels below y = 53 um and above y = 1,229 um.

========================================== ====== ============== ============ ========== =========
Region                                     Sinks  x (um)         y (um)       Area (mm2) Cap (pF)
========================================== ====== ============== ============ ========== =========
bank slices along the band                 4,567  73 to 4,109    83 to 1,228  0.760      8.485
lanes                                      3,824  1,470 to 2,975 507 to 755   0.460      7.105
crossbar                                   2,580  1,467 to 3,330 126 to 798   0.455      4.794
readout, behind the 32 entry gates         4,416  1,464 to 3,185 56 to 496    0.390      8.205
readout, free                              57     2,778 to 3,281 56 to 572    0.052      0.106
write registers in the edge channels       1,569  94 to 3,947    7 to 1,269   0.395      2.915
control, pixel input, gradients, line      1,203  301 to 3,954   317 to 826   0.468      2.235
buffer
SRAM clock pins (two on each macro)        24     105 to 4,357   53 to 1,229  0.060      0.165
clock gates of the readout                 228    908 to 3,113   12 to 320    0.220      0.899
========================================== ====== ============== ============ ========== =========

A register clock pin is 1.86 fF and an SRAM clock pin 6.9 fF. The table is
written by ``make clock-sinks`` (scripts/clock_sinks.tcl), which also sizes
the standing tree: release 1.0 has 3,656 clock buffers on both clocks (3,585
on ``clk``), 511 of its 3,886 clock nets with one load, and 515.9 mm of
routed clock wire.

Designed distribution
~~~~~~~~~~~~~~~~~~~~~

The distribution analysed for release 1.1 has a ``buf_8`` trunk along the
middle of the band (y = 631 um) from the pin to the middle of the block, and
a binary tree of equal branches to the middle of each of eight columns, so
that every branch end is 4.2 mm of wire from the pin. Below each branch end
each zone of the column (the band with the macro rows and the south gap,
and an edge channel beside a macro row) has a tap. Under a tap the
registers are clustered into leaves, the leaves into nodes, and the nodes
into equal-count levels up to the tap. Every readout gate is sized to
``sdlclkp_4`` and copied once for each node-sized group of its leaves, so a
gate takes the place of a node. The taps are brought to one arrival: a tap
far deeper than the median hangs on a leg from a branch higher up its
column's path, and every earlier tap gets ``clkbuf_2`` pad cells at its
input. The sizes follow from the sink map, the slew targets and the views
at ss, with wires at 0.20 pF per mm (the flow's estimate for met3 and met4;
sign-off's extraction gave release 1.0's clock nets 0.16 pF per mm at tt).

Leaves. ``clkbuf_8`` gives 0.195 ns of output slew at ss into 65 fF, and the
sink slew target is 0.21 ns at ss (0.13 ns at tt), so a leaf drives at most
65 fF of pins and wire. A group's wire is estimated from its box (w by h)
and count n as the larger of w + h and 0.8 sqrt(n w h) + 0.2 (w + h), which
matched the median of release 1.0's 3,375 routed clock nets of three or
more pins within 1%. At the sink map's densities a leaf holds 16 registers
in the lanes, 15 in the bank slices and the crossbar, 13 in the edge
channels and 12 in the control area, so the free registers need about 940
leaves. A readout entry's 140 to 161 registers are one in 32 of the gap's,
and a leaf serves one gate only, so it reaches about 5 of them: the gated
registers need about 880 leaves. The leaves alone thus come to about 1,820,
and the structure counted 2,300 to 2,500 buffers with its nodes, taps,
trunk and pads, against the aim of 2,000. Placing each entry as one row of
the gap, with a bit at the same x in every entry, would make the gated
leaves as dense as the lanes' (about 320 leaves) and bring the count under
2,000; the readout's placement is left as it is in release 1.1, because its
read path is the block's critical path at ss.

Nodes and skew. Nodes of ``clkbuf_8`` within 120 fF give 0.34 ns of slew at
ss, and a stage's delay runs from 0.30 ns at 40 fF to 0.46 ns at 120 fF, and
to 0.72 ns at 200 fF. Three node levels whose loads lie at the two ends of
that range already differ by 0.5 to 0.8 ns at ss, which the padding at the
taps cannot remove, so the aim of 0.6 ns holds only if the loads on each
level are matched to within about 10 fF. Added in full, the differences
that the structure leaves are one pad (0.17 ns), the node levels (0.48 to
0.79 ns unmatched), the leaves (0.12 ns), a gate against a node (0.15 ns)
and the wire along a leaf (0.02 ns).

Power. Sign-off's power check counts the clock nets' switching as half of
C V2 f: release 1.0's 128.7 pF of clock pins, buffer inputs and extracted
wire gives 20.8 mW, and it reported 22.1 mW of switching and 13.2 mW of the
buffers' internal power, 36.0 mW in all. At 1.8 V and 100 MHz, 34.0 pF of
register and SRAM clock pins count 5.5 mW, each 100 mm of wire at 0.16 pF
per mm 2.6 mW, and each ``clkbuf_8`` about 5 uW of internal power on top of
its 3.9 fF input. With about 2,400 buffers and 480 mm of wire (attempt B
routed 481.5 mm) the clock comes to about 33 mW, since the gates' and
leaves' loads do not shrink: the aim of 30 mW needs the shorter gated
leaves that an entry-row placement would give.

Insertion and levels. The branch ends are reached in 3.5 to 4.5 ns at ss
and the deepest taps add up to 3.2 ns, so the mean stays within the
distance bound of 6.8 ns at ss (3.7 at tt, 2.4 at ff). Trunk and branches
are 7 levels, a tap, up to three nodes and a leaf make 12, and pads take a
shallow tap to at most 21 levels.

Trials
~~~~~~

Three attempts were built on release 1.0's placement and compared with its
tree (run r15). Figures are from the clock check on each routed trial with
the flow's extraction, and those of release 1.0 from run r14.

============================ ============= ============= ============= =============
Figure, ``clk`` at ss        release 1.0   attempt A     attempt B     attempt C
============================ ============= ============= ============= =============
mean insertion               6.15 ns       8.0 to 9.2    5.90 ns       6.13 ns
                                           (estimate)
skew among the registers     1.126 ns      1.18 ns       1.139 ns      2.014 ns
                                           (estimate)
buffers and inverters        3,585         about 2,950   2,354         2,490
routed clock wire            515.9 mm      not routed    481.5 mm      495.1 mm
hold cells at the tree stage 158           913           283           700
============================ ============= ============= ============= =============

Attempt A kept the designed leaves and gates and let the tree builder build
the tree above them from the pin. The builder padded everything to the
slowest pre-built branch: 8.0 to 9.2 ns and 1.18 ns of skew at the tree
stage, and it was not routed. Attempt B was the designed distribution with
nodes grouped by load. Routed, its skew equalled release 1.0's, its taps
that padding had brought within 0.17 ns on the placement's estimates came
out 0.72 ns apart, leaves that had joined a far SRAM clock pin reached
0.52 ns of slew, and its hold repair after routing found no room for its
cells. Attempt C added equal-count node levels, gates as leaves where a
gate could drive one leaf's registers, legs for the far taps and sizing of
early cells inside each tap. On the routed layout its sparse readout leaves
ran round the crowded gap to 0.34 ns of slew at ss and up to 1.2 ns late,
and the skew doubled. A variant of C with lighter leaves and nodes (40 and
50 fF) reached 1.772 ns with 3,797 buffers. The plan's trunk with the
tree builder under eight column taps (run r11) had given 1.5 ns.

None of the attempts beat release 1.0 on skew with fewer buffers and timing
closed, so the tree from the pin stands. What limits the designed
distribution on this placement is the readout: its gated leaves are sparse
and, once routed through the gap, slow. The entry-row placement above is
the step that would change that.

Targets
~~~~~~~

The targets below are held by the project's clock check on the routed
design, one corner at a time in mode ``func`` with the flow's extraction.
They are the ones that the analysis derived. The tree that stands misses
one of them, the skew, which the check reports as open with its figure
(``CLOCK_OPEN``). Insertion is the mean arrival at the
registers, midway between early and late, as the port budgets count it.
Port registers are those on paths from the inputs or to the outputs that
have a port budget. The SRAM offset is each SRAM clock pin's arrival less
the registers' mean. Sink slew is at the register and SRAM clock pins, tree
slew at every other pin of the tree. Levels count buffers, inverters and
gates from the port to a register.

===================================== =========== =========== =========== ======
Figure, ``clk``                       ss 100 C    tt 25 C     ff -40 C    State
===================================== =========== =========== =========== ======
mean insertion delay at the registers 6.8 ns      3.7 ns      2.4 ns      met
skew among the registers              0.6 ns      0.33 ns     0.21 ns     open
port registers from the mean          0.4 ns      0.4 ns      0.4 ns      met
SRAM clock pin offset from the mean   +-0.4 ns    +-0.25 ns   +-0.15 ns   met
sink slew                             0.21 ns     0.13 ns     0.10 ns     met
tree slew                             0.71 ns     0.71 ns     0.71 ns     met
levels from the pin to a register     21          21          21          met
buffers and inverters                 2,400       2,400       2,400       met
===================================== =========== =========== =========== ======

The skew targets at tt and ff scale the one at ss by the corners' cell
delays (0.55 and 0.35, release 1.0's insertion ratios). The buffer target
is the designed structure's count with 5% to spare; the job's aims of
2,000 buffers and 30 mW of clock power at tt stand apart from the check.
The 0.71 ns inside the tree is the constraints' limit of 0.75 ns less 5%,
which the ECO stage also judges against. Routing can move a leaf by 0.25 ns
from the tree stage's estimate, which put a leaf of the pixel input's skid
registers 0.469 ns after the mean at ss in release 1.5's first candidate
(run r29). The ECO stage therefore measures every register on a port path
on the extracted wires, takes a leaf that holds one later than 0.35 ns up a
level as a whole (its buffer fed from the net above its own input, so that
no register gets a new wire), and puts a clock buffer in front of one
earlier than -0.35 ns. After its reroutes the ECO stage
also grows the driver of any clock net whose register or macro clock pins
see more than 0.20 ns at ss, because a reroute round a changed cell once
led a leaf net the long way (run r18). A driver that is already the
largest clock buffer gets a copy on its input net for the half of the
sinks farthest from it (run r34). The pass runs again after the port
register pass, and the data nets' slew is read once more after it, because
the copies' reroutes took two data nets over the limit (run r35). The SRAM clock pins' slew lies far
above the 0.04 ns to which the macro views are characterized, so the macro
delays at these pins are extrapolated from flat tables, on top of being
typical only.

Ring clock
~~~~~~~~~~

In mode ``shift`` the tester drives both clock ports with one clock, so the
paths between ``clk`` and ``ring_clk`` are timed there with hold. The ring
tree itself needs only about 3.8 ns at ss. A string of ``clkbuf_2`` at its
root delays it to the core tree's mean arrival, measured after the core tree
is built, so the string follows whatever arrival the core tree has. The
string aims 0.35 ns ahead of that estimate (``RING_DELAY_LEAD``), because
routing speeds the long core tree up and slows the co-placed string down:
routed, the ring tree arrived 0.30 ns after the core tree in release 1.1 and
0.45 ns after it in the first power recovery trial (run r18). Without
it the paths from ``ring_clk`` into ``clk`` would need about 3 ns of hold
delay each at ss. The two trees share no clock path, so OCV still charges
both sides of these paths in full, and the flow's hold repair, which times
mode ``shift``, mends what remains. The insertion, skew, port register and
slew targets of ``clk`` hold for ``ring_clk`` too. Its levels, counted
through the string, may reach 30, and it may have 100 buffers.

Ring node revision 1
--------------------

Revision 1 of the ring node adds the revision field of the identity register
(bits 7:4 read 1) and a 16-bit scratch register at address 0x05
(Tideway-HOG interface, section Registers). From release 1.5 the RTL and
the testbench carry the change, exactly as the ECO's patches made it, and
the layout is built from them. This section keeps the record of release
1.4, which made the change as an ECO on release 1.3's final database and is
built from its own commit. There, rtl/, tb/, the constraints and every stage
script of the flow stayed as release 1.3 had them, so make still rebuilt
that database. The RTL change was a patch to the ring node and the
testbench change a patch to tb/, both in eco/, which make applied to copies
under the build folder. The ECO stage (eco/ring_revision1.tcl) started from
the final database, and the synthesis, placement and clock tree of the base
were not run again. The core was not touched.

Cells
~~~~~

The change needs 61 cells from the approved list, all named with the prefix
``eco1_`` but for the 16 scratch flops, which take the names that synthesis
gives them (``u_ring.scratch[i]$_SDFFE_PP0P_``) so that the equivalence
proofs pair them by name.

================= ====== ===================================================
Function          Cells  Form
================= ====== ===================================================
flit decode       10     five 4- and 3-input ANDs of the flit's node,
                         address and valid literals, two 4-input ANDs for
                         address 0x05 and 0x00 of this node, three 3-input
                         ANDs with the op for a write to 0x05, a read of 0x05
                         and a read of 0x00
load and hold     3      ``load`` = write to 0x05 and not ``ring_rst``, its
                         complement, and ``keep`` = neither
scratch           32     16 ``sdfxtp_1`` and 16 AND-OR cells (``a22o_1``,
                         or ``a2bb2o_1`` where the flit bit is tapped
                         inverted) that give ``load & data | keep & scratch``
read path         16     an AND-OR cell in front of the D pin of each of
                         ``ring_out_data[15:0]``'s flops that ORs in
                         ``read of 0x05 & scratch[i]``. For bit 4 it is
                         ``a211o_1``, which also ORs in the read of 0x00,
                         and that is the revision
================= ====== ===================================================

Release 1.3 reads 0 at address 0x05 and in identity bits 7:4, so ORing the
new terms into the response register's D input gives exactly the patched
read multiplexer, and no start cell is removed or changed.

Every new cell starts at drive 1. The write decode drives the three load and
hold gates, and those drive all 16 scratch bits, so their nets are long for
a drive-1 gate: on trial 5 of run r25, sign-off read 2.2 ns of slew at ss on
the write decode's loads and 43 fF on its output. Each new cell whose net
breaks the slew limit (judged against ``ECO_SLEW_TARGET``, 0.71 ns) or the
capacitance limit at ss therefore grows within its family, on the
placement's estimate before routing and again on the extracted wires after
it. A cell that still breaks a limit at its largest approved size stops
the stage. The decode gates
take any mix of true and inverted literals: a 4-input AND with k inverted
inputs is ``and4`` (k = 0), ``and4b``, ``and4bb``, ``nor4b`` or ``nor4``
(k = 4), and likewise for three and two inputs.

Taps
~~~~

The ring input ports reach the node, about 3 mm from the west edge, through
chains of inverting and non-inverting repeaters, so a flit bit is found as
true or inverted. Each of the 33 flit bits that the change reads (valid, op,
node, address and data bits 15:0) is tapped on the net of its repeater tree
that comes closest to the new cells, with its polarity. ``ring_rst`` is
tapped, true, on the net of its distribution (the synchronizer's ``rst``
flop and the buffers below it) closest to the new cells. The read-path
cells take the net that drove each response flop's D pin, and drive the pin.
The stage finds every tap by query and logs it. On release 1.3 every flit
tap lies within 35 um of the ring registers' mean position, and 5 of them
are inverted there, 4 of the data bits among them. A tap further than
``ECO_TAP_REACH`` (60 um) stops the stage, because its whole net would be
routed again to reach the node.

Placement
~~~~~~~~~

Release 1.3 places the ring node's 106 ``ring_clk`` flops between x 3,059
and 3,253 um and y 726 and 802 um, in the band. Within 30 um of that box
the rows hold 12,443 um2 of logic, 4,532 of decap and 13,444 of fill cells,
and the 61 cells need about 850 um2. Each new cell is first put at the mean
of the pins that it connects, twice over, and then legalized with every
start cell locked, so that no start cell moves. Before the legalization the
fill cells within the ring node's box and its 30 um margin are taken out.
Those that the new cells do not overlap are put back afterwards with their
names, masters and places, and the gaps left beside the new cells get fill
cells named ``eco1_fill``. Decap cells stay, and a new cell that finds no
room without one stops the stage with its name. The fill cells that leave
are logged.

Clock and scan
~~~~~~~~~~~~~~

The 106 ``ring_clk`` registers arrive at 5.748 ns on average at ss, with a
skew of 0.014 ns, through nine leaves of 11 to 14 sinks each driven by
``clkbuf_8`` (run r23). Each scratch flop takes the leaf whose sinks lie
nearest to it, with at most two new sinks on one leaf, and is then put among
that leaf's sinks, so that no leaf net reaches beyond its own registers. Two
sinks add about 4 fF to a leaf of 11 to 14 sinks and about 40 fF of wire and
pins. Each rerouted leaf is held to 1.3 times its bounding box plus 20 um, as
the flow's global route holds every clock net. The stage reports each new
flop's arrival at ss against the ring registers' mean. The tree's cells and
places are not changed. A first trial that took the leaf with the nearest
driver put some flops 90 um from their leaf, and its sink slew at tt reached
0.132 ns against the clock check's 0.13.

Chain 7 holds the 106 ``ring_clk`` flops. The 16 scratch flops join it at
the link nearest to their mean position, in the order of a nearest-neighbour
walk between the two ends of that link, so the chain grows to 122 flops and
stays within one clock. Only a link without inversion is taken, because
some links of chain 7 run through inverter pairs. Each new flop's SCE pin
takes the ``scan_en`` net of the ring register nearest to it, one of the 14
nets of the ``scan_en`` tree that reach the ring node. The chain report
under the ECO's build folder gives the new length to the scan shift check.

Hold is checked on the new paths alone, at tt and ff in both modes: the
scratch flops' D pins (from the flit data and from their own outputs), their
SCD pins and the SCD pin of the flop after the link, and the response flops'
D pins, on the extracted wires after routing. An end below 0.03 ns gets
``dlygate4sd1_1`` in front of it, legalized into the gaps beside the new
cells, and its nets are routed again. The ring ports' minimum input delay
follows the ring clock's mean arrival (2.18 ns at ff), so the tree's
insertion cancels, and the flit data's 0.7 ns through the repeaters is the
margin: the response flops' worst hold in release 1.3 is +0.710 ns. No
delay cell is therefore expected.

Routing and the rest
~~~~~~~~~~~~~~~~~~~~

The nets that the ECO creates, or whose pins it changes, are routed again
incrementally, globally and then in detail, and the router may also move
wires of the nets beside them. The stage then checks antennas, fills, and
writes the DEF, the GDS and the netlist. An antenna violation stops the
stage, because a diode would need a new cell and a free site that the keep
list does not allow. The ECO has its own sign-off
configuration, with the same limits, the patched RTL and testbench, and a
frozen table whose start is release 1.3's final database.

========================= =================================================
Kept                      Allowed to change
========================= =================================================
ports, pins, pin order    nothing
and outline
placement                 fill cells under the new cells leave, and new
                          fill cells take the gaps beside them
clock tree: cells and     16 new sinks on existing leaves
places
logic                     61 new cells, delay cells only where hold needs
                          them, the D pins of the 16 response flops and the
                          SCD link of chain 7
wires                     the nets that the ECO connects, and the nets that
                          the router moves beside them
========================= =================================================

Targets
~~~~~~~

Each target follows from the change, and the ECO's sign-off configuration
holds the frozen check's figures to them.

======================= ========================= ===========================================
Figure                  Target                    Derivation
======================= ========================= ===========================================
cells added             61 logic cells, at most   the cells above, hold cells only where a
                        8 hold cells, and the     new end misses
                        new fill cells
cells removed           fill cells only           the fill cells under the new cells
cells resized           0                         no start cell is changed
cells moved             0                         every start cell is locked
nets rerouted           at most 250               61 new nets, 33 flit taps, 16 D nets,
                                                  ``ring_rst``, ``scan_en``, the chain link
                                                  and up to eight clock leaves (121),
                                                  and as many again moved beside them
``ring_clk`` skew       at most 0.030 ns at ss    0.014 ns in release 1.3, and at most
                                                  0.020 ns between a chosen leaf and the mean
``ring_clk`` insertion  5.748 ns at ss within     the leaves' loads grow by at most two
                        0.020 ns                  sinks of about 1.8 fF each
chain 7                 122 flops                 106 and the 16 scratch flops
setup, hold             no negative slack; the    only ``ring_clk`` paths change; the
                        worst ``clk`` slacks      ``clk`` paths keep their cells and wires
                        within 0.010 ns of        but where the router moves a neighbour
                        release 1.3's
======================= ========================= ===========================================

Ring node revision 2
--------------------

Revision 2 of the ring node adds the geometry lock (Tideway-HOG interface,
section Registers). Control bit 1 is Lock: a write to control sets it when
data bit 1 is 1, writing 0 leaves it, and only the ring reset clears it.
While Lock is 1 a geometry write is ignored and sets the geometry error, as
a value out of range does. The identity's revision field reads 2.

From release 1.7 the RTL and the testbench carry the change, exactly as the
ECO's patches made it, and the layout is built from them. This section keeps
the record of release 1.6, which is built from its own commit. Release 1.6
makes the change in metal alone, on release 1.5's final
database. rtl/ and tb/ stay as release 1.5 has them. The RTL change is a
patch to the ring node and the test change a patch to the testbench, both in
eco/, which make applies to copies under the build folder. make first
rebuilds release 1.5's database from release 1.5's sources and then runs
the ECO stage (eco/ring_revision2.tcl) on it. Every gate and the register of
the change is a spare cell that release 1.5 already places (section Spare
cells), so no cell is added, removed, resized or moved, and only met1 to
met4 and their vias (mcon, via, via2, via3) change.

The figures in this section are the ECO stage's own report
(``build/eco2/final/eco2.txt``) on release 1.5's database. The release's
sign-off run writes them again, and its run record quotes them.

Logic
~~~~~

The change is small enough to be built as sum-of-products terms around the
nets that release 1.5 already has.

=================== ==========================================================
Term                Form
=================== ==========================================================
address 1           ``in_address == 0x01`` alone, the eight address bits of
                    the flit without its valid, node or op
lock next           ``~ring_rst & (lock | address 1 & write & data bit 1)``,
                    where write is the control decode's own-flit write
geometry load       release 1.5's active-low load ORed with ``lock``, so that a
                    locked write neither loads the geometry nor counts as in
                    range, and the geometry error takes it as refused
control read        ``address 1 & lock`` ORed into response bit 1's read term,
                    which the response's own-flit read qualifies further on
revision            identity bit 4 loses the identity read, bit 5 gains it
                    (0x4814 becomes 0x4824)
=================== ==========================================================

The geometry error needs no term of its own. In release 1.5's netlist the
active-low load reaches both the hold of the 16 geometry registers and the
set of ``error_sticky[0]``, which counts a write whose load is not taken as
refused. ORing ``lock`` into that one net therefore gives both the ignored
write and the error.

Taps
~~~~

The stage finds every net by query from the registers of the RTL and the
logic around them, and stops where that logic has another form. It logs
each net with its driver and polarity.

============================ ============ ========================================================
Net (driver)                 Polarity     Function in release 1.5's routed netlist
============================ ============ ========================================================
``_036803_`` (``nand4_1``)   active low   control write, the select of the hold mux in front of
                                          ``u_ring.control_enable``
``_001245_`` (``nor2_4``)    true         address bits 7:3 all 0, the literal that the control
                                          write's decode and Enable's read share
``net2184`` (inverter chain) inverted     ``ring_in_data[16]``, address bit 0 of the flit, which
                                          the decode takes as 1 through a spare inverter
``net2186`` (inverter chain) true         ``ring_in_data[17]``, address bit 1, taken as 0
``net2194`` (inverter chain) true         ``ring_in_data[18]``, address bit 2, taken as 0
``net10450`` (``clkinv_4``)  true         the control write's fourth input: a valid flit for this
                                          node with the write op
``net18322`` (``inv_8``)     true         ``ring_in_data[1]``, data bit 1 of the flit
``net5126`` (``clkinv_4``)   inverted     ``ring_rst``, from the ring reset's distribution
``_001536_`` (``nand3_1``)   active low   geometry load, which reaches the 16 geometry registers
                                          and ``error_sticky[0]``
``_001472_`` (``nor2_2``)    true         read of the identity (address 0x00), in response bits
                                          14, 11 and 4 alone
``_001276_`` (``a22o_1``)    true         read term of response bit 1
``_001479_``                 true         release 1.5's D of response bit 5
============================ ============ ========================================================

The control write's decode and Enable's read share three literals,
``_001245_``, ``_001255_`` and ``_001256_``. The last two come from drive-1
gates, which cannot take a new wire to an island 100 um away within the
slew limit: on the first trial of the stage the ``nor2_1`` behind
``_001255_`` reached 0.92 ns at ss. Each such literal is replaced by its
driver's inputs, a nor's inputs inverted, or a nand's one input that the
other literals do not already hold, inverted. ``_001255_`` is
``nor2(net2186, net2184)`` and ``_001256_`` is ``nand3(_001245_, _001255_,
net2194)``, so address 1 is ``_001245_ & ~net2186 & ~net2184 & ~net2194``. The flit bits come about 3 mm
from the west edge through chains of inverters, and only the last segment
of each reaches the ring node, so the decode inverts them with spare
inverters there. The third inverted literal masks the AND through a mux2
whose A1 stays on the island's tie net.

Spares
~~~~~~

Eleven spares build the change, nine of them from island ``ring_02``, which
lies 140 um west of the ring node's registers, and two from ``slot_a_06``,
76 um east of them, each the nearest unused spare of its type to the pins
that it joins. The wire column gives the new or changed wire at each pin,
before and after the change. The slew is the worst at the spare's output at
ss on the extracted wires, against the constraints' 0.75 ns limit.

========================== ======== ====================================== ========================== ========
Spare                      Cell     Function                               Wire per pin, um           Slew, ns
========================== ======== ====================================== ========================== ========
``spare_ring_02_inv_0``    inv_2    address literal, not ``net2186``       A 682 to 691, Y 11         0.087
``spare_ring_02_inv_1``    inv_2    address literal, not ``net2184``       A 10 to 166, Y 10          0.063
``spare_ring_02_and3_0``   and3_2   ``_001245_`` and the two literals      A 23 to 133, X 14          0.096
``spare_ring_02_mux2_0``   mux2_2   address 1, masked by ``net2194``       S 724 to 753, X 219        0.456
``spare_ring_02_and2_0``   and2_2   write and data bit 1                   A 25 to 124, B 521 to 528  0.089
``spare_ring_02_a21o_0``   a21o_2   set or hold of Lock                    A1 219, B1 249, X 4        0.060
``spare_ring_02_o21a_0``   o21a_2   synchronous ring reset                 B1 229 to 276, X 15        0.068
``spare_ring_02_flop_0``   sdfxtp_2 Lock                                   CLK 106 to 119, Q 249      0.468
``spare_ring_02_or2_0``    or2_2    geometry load with Lock                A 5 to 89, X 108           0.224
``spare_slot_a_06_a21o_0`` a21o_2   control read of bit 1                  B1 6 to 98, X 104          0.201
``spare_slot_a_06_or2_0``  or2_2    identity read into bit 5               B 34 to 133, X 13          0.116
========================== ======== ====================================== ========================== ========

Response bit 4 is the one place where a start cell's input changes net
without a spare: the OR input (B1) of the ``a21oi`` in front of its flop
leaves the identity read for the tie net of ``slot_a_06``, 91 um away, so
that bit 4 reads 0.

Each input that the change uses leaves its island's tie net: the pin is
taken off the tie net and joined to the tapped net, and the tie net is
routed again without it. The inputs that the form does not need stay on the
tie net, the mux2's A1 (the mask's 0) and the o21a's A2 (so that X is
``A1 & B1``). Every used spare drives a load. The spares that the change
does not use keep their inputs on the tie net and their outputs open.

Spares left near the ring node
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the change island ``slot_a_06`` still holds two inverters, the
buffer, two nand2, the and2, and3, o21a, mux2 and the flop, and ``ring_02``
the buffer and two nand2. That is enough for one more OR or AND-OR term made
from nands and inverters. No a21o or or2 is left within 200 um of the ring
node: the nearest lie in islands ``xbar_17`` and ``slot_a_29``, about 230
to 250 um away. The spare report on the ECO's database counts the used
spares as logic, and five types then reach further than the 200 um limit
from the ring node's logic (inv 207.4, and2 202.9, or2 263.5, a21o 260.3
and flop 205.5 um). Those figures stand in the open list, and the report
holds them open.

Clock and scan
~~~~~~~~~~~~~~

Lock is a ``ring_clk`` register with the ring node's synchronous reset, so
the island's spare scan flop builds it without a reset pin. It takes the
``ring_clk`` leaf whose sinks' centre lies nearest, ``clknet_leaf_0_ring_clk``
17 um away, which grows from 106 to 119 um of wire. The tree's cells and
places do not change.

Chain 7 holds the 122 ``ring_clk`` registers. The stage traces it from each
register's SCD back to the flop or port that drives it, and inserts Lock
into the link nearest to it that does not invert, between
``u_ring.u_config_sender.held[16]`` and ``held[12]``, as flop 3 of 123. Its
SCE takes the ``scan_en`` net of ``held[16]``. The chain report under the
ECO's build folder gives the new length to the scan shift check, which runs
through every chain of the ECO's netlist.

Routing, layers and what needs a cell
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 27 nets whose pins changed, 11 new nets among them, lose their wires and
are routed again incrementally, globally and then in detail. The rerouted
clock leaf is held to 1.3 times its bounding box plus 20 um, as the flow
holds every clock net. The signal layers are met1 to met4, as in the flow,
and met5 keeps only the power straps, so the layers that may change are
met1 to met4, mcon, via, via2 and via3. An XOR of both GDS by layer
(``make gds-layers``) lists the layers that differ.

A metal-only change cannot take a new cell, so the stage stops where one
would be needed, and the fix is made with what the layers allow:

- an antenna on a new wire is fixed by a layer jump near the gate, by
  routing the net again with its long run on a higher layer, never by a
  diode;
- a hold miss (below ``ECO_HOLD_MARGIN``, 0.03 ns, at tt or ff) is fixed by
  a spare buffer in the path or a longer route, never by a new delay cell;
- a slew or capacitance miss at ss (judged against ``ECO_SLEW_TARGET``,
  0.71 ns) is fixed by a stronger tap on the same tree or a spare buffer.

The stage found no router violation, no antenna violation, no slew or
capacitance miss and no hold miss on its ends, so none of these fixes was
needed.

Note that ``eco2_net_address1`` decodes the address alone. Both of its uses
are qualified further on, the set by the own-flit write and the read by the
response's own-flit read, but a later fix that reads it as an own-flit
decode would act on other nodes' flits too.

Timing
~~~~~~

Only ``ring_clk`` paths change. The stage reports the worst paths to every
end that the change reaches, before on release 1.5's extraction and after on
its own. The ring clock's 40 ns period leaves them far from their limits.

============ ============================= =============================
Scene        Setup before / after, ns      Hold before / after, ns
============ ============================= =============================
func_ss      +12.468 / +11.194             +1.115 / +0.905
func_tt      +15.454 / +14.952             +0.534 / +0.445
func_ff      +16.748 / +16.495             +0.295 / +0.259
shift_ss     +12.468 / +11.194             +1.115 / +0.905
shift_ff     +16.748 / +16.495             +0.295 / +0.259
============ ============================= =============================

Among these ends the worst hold after the change is Lock's SCD at ff
(+0.259 ns), and the worst setup ``geometry_height[7]`` at ss. The stage
also times every ``ring_clk`` register and every end of the block before
and after, because the tapped nets' other loads and the other sinks of
Lock's leaf see longer wires. The ``clk`` paths keep their cells and wires
but where the router moves a neighbour.

Kept and changed
~~~~~~~~~~~~~~~~

========================= =================================================
Kept                      Allowed to change
========================= =================================================
cells, their names,       nothing: the base layers are compared by name,
masters, places and       and the used spares keep their ``spare_`` names
orientation, fill, decap
and tap cells
ports, pins, pin order    nothing
and outline
clock tree: cells and     one new sink, Lock, on ``clknet_leaf_0_ring_clk``
places
logic                     the connections of 11 spares, the B1 pin of one
                          ``a21oi``, the D pin of response bit 5, the loads
                          of the geometry load and of response bit 1's read
                          term, and one SCD link of chain 7
wires                     the 27 nets whose pins change and the nets that
                          the router moves beside them
========================= =================================================

Targets
~~~~~~~

========================= ========================= ===========================================
Figure                    Target                    Derivation
========================= ========================= ===========================================
cells added, removed,     0 each                    every cell is a spare that release 1.5
resized, moved                                      places
nets rerouted             at most 60                27 nets whose pins change, and as many
                                                    again moved beside them
GDS layers that differ    met1 to met4, mcon, via,  the signal layers and their vias
                          via2, via3 only
chain 7                   123 flops                 122 and Lock
setup, hold               no negative slack; the    only ``ring_clk`` paths change
                          ``clk`` figures within
                          0.02 ns of release 1.5's
                          (+0.219 ns at ss, +0.030
                          ns at ff)
power at tt               within 1% of 220.31 mW    eleven gates on the ring clock, whose
                                                    flits arrive at most every fourth cycle
========================= ========================= ===========================================

Spare cells
-----------

Release 1.5 places islands of spare cells in every standard-cell region, so
that a later fix can be made in metal alone. A spare is an approved cell
whose inputs are tied low by its island's own tie cell and whose outputs
stay open. A metal-only fix cuts the tie of the inputs that it needs, and
joins them and the output to the design's nets on met1 to met4. The base
layers do not change.

Mix
~~~

The fixes that a metal-only change usually needs are an inverted or gated
control, a missed term in a decode, a register added to a path, and a reset
or enable that acts in the wrong cycle or under the wrong condition. The mix
covers each with cells that the design already uses widely (inverters 9,015,
two-input NANDs 6,091, buffers 5,653, AND-OR gates and scan flops 18,362 in
release 1.4's layout), and keeps every cell strong enough to drive the
distance to the farthest logic.

======= ============== ====== ================================================
Type    Cell           Count  Typical use
======= ============== ====== ================================================
inv     ``inv_2``      2      inverted control, polarity of a decode term
buf     ``buf_2``      1      repeater on a longer fix wire
nand2   ``nand2_2``    2      gated control, a term with one input inverted
and2    ``and2_2``     1      gated enable
or2     ``or2_2``      1      missed term in a decode
and3    ``and3_2``     1      missed term with two conditions
a21o    ``a21o_2``     1      enable or set added to a term
o21a    ``o21a_2``     1      synchronous reset added to a term
mux2    ``mux2_2``     1      hold or select in front of a register
flop    ``sdfxtp_2``   1      register added to a path, the design's own flop
tie     ``conb_1``     1      the island's tie-off
======= ============== ====== ================================================

An island holds 12 spares and its tie cell, 13 cells of 106.4 um2. Every
spare is at drive 2, because at drive 1 the mix's forms cannot drive the
distance below. Inverting complex gates (``nor2``, ``a21oi``, ``o21ai``,
``a22oi``, ``xor2``) are left out for the same reason: even at drive 2 they
reach the constraints' 0.75 ns slew limit at ss within 140 to 180 um. Their
functions are made from the mix with one more cell.

Note that the design's lanes have no vote enable in the netlist. Synthesis
removes each lane's valid stage, because only an assertion of the crossbar
reads it, so gating one lane's votes means gating its 11-bit magnitude,
which takes two islands' AND cells. Such a change is not planned as a
metal-only fix.

Distance
~~~~~~~~

A fix adds two wires: one from the design's driver to the spare's input,
and one from the spare's output to the load, each about as long as the
distance from the logic to the island. The table below is the output slew at
ss (``make spare-slew``) for a wire routed 1.2 times that distance at the
mean capacitance of met2 and met3 in the platform's wire model, with 5 fF
of pin load at its end and 0.3 ns of slew at the inputs.

=============== ======= ======= ======= ======= =======
Cell            100 um  150 um  200 um  250 um  300 um
=============== ======= ======= ======= ======= =======
``inv_2``       0.217   0.287   0.357   0.427   0.499
``nand2_2``     0.250   0.328   0.406   0.486   0.570
``o21a_2``      0.238   0.321   0.403   0.486   0.571
``sdfxtp_2``    0.223   0.302   0.381   0.461   0.541
``inv_1``       0.344   0.465   0.587   0.713   0.839
``nand2_1``     0.436   0.595   0.757   0.920   1.082
``sdfxtp_1``    0.399   0.550   0.701   0.853   1.005
``buf_1``       0.497   0.688   0.878   1.069   1.259
``nor2_2``      0.492   0.662   0.836   1.011   1.186
``nor2_1``      0.779   1.072   1.367   1.661   1.954
=============== ======= ======= ======= ======= =======

The spares at drive 2 stay within 0.49 ns at 250 um. The design's own
drivers are mostly at drive 1, and 17,719 of the 18,362 flops are
``sdfxtp_1``. These reach 0.75 ns over the new wire at about 216 um
(``sdfxtp_1``), 197 um (``nand2_1``) and 264 um (``inv_1``). The limit is
therefore 200 um from any logic cell to the nearest spare of each type,
which the commonest drivers and every spare can drive. A fix whose driver
is weaker than ``nand2_1`` (``nor2_1`` reaches the limit at about 100 um)
takes its signal after that driver's own load, or uses the island's
``buf_2`` at a nearer island. A fix also adds a spare's delay and two wires
to its path, about 0.4 to 0.6 ns at ss for 200 um, which the path's slack
must hold.

Islands
~~~~~~~

The islands are placed by query of the floorplan in every standard-cell
region, each region with a row of them at an even pitch:

==================== ======================================= =========== =====================================
Region               Rows of islands                         Pitch (um)  Name
==================== ======================================= =========== =====================================
band, north edge     30 um below the north macros            200         ``linebuf`` under the line buffers,
                                                                         ``ring`` from the line buffers' east
                                                                         edge to slot A bank 3, ``slot_a``
band, middle         half way up the band                    200         ``lane0`` to ``lane3`` in each lane's
                                                                         region, ``xbar`` elsewhere
band, south edge     30 um above the south macros            200         ``xbar`` over the south gap,
                                                                         ``slot_b``
north edge channel   half way up                             220         ``pix_in`` over the line buffers,
                                                                         ``slot_a``
south edge channel   half way up                             220         ``readout`` under the gap, ``slot_b``
channels between     half way up each channel, and at each   one each    ``linebuf`` between the line buffers,
macros               end of a row                                        ``slot_a``, ``slot_b``
south gap            at 35% and 75% of its height            190         ``readout``
==================== ======================================= =========== =====================================

The band is 356 to 375 um high and its rows lie about 150 um apart, so no
point of the band is more than 100 um along a row and 75 um across it from
an island centre (175 um). An edge channel is about 45 um deep (110 plus
22 um). In the south gap the edge row and the gap's two rows lie 160 um
apart (95 plus 80 um). The channels between macros are 70 to 86 um wide and
about 400 um high, so their farthest points lie about 100 um up and 43 um
across from their own island, or close to an edge-channel island. The
nearest spare of a type lies up to 20 um from its island's centre. With the
floorplan of release 1.4 the rule gives 138 islands.

An island's cells stand in two rows (three in the channels between macros)
on either side of its centre, with two free sites between cells and beside
every tap, which keeps the placement padding of each cell clear. In the
south gap an island takes the two rows of an entry's read mux, or rows
outside the entries, and never a row of entry registers, so that every
entry still finds its sites at the same x (section Readout entry rows).
Each instance is named ``spare_REGION_NN_TYPE_K`` (``spare_readout_04_nand2_1``),
and the island's tie net ``spare_REGION_NN_lo``. The integration notes list
every island.

A fix that adds a register takes its clock from the leaf of the nearest
register, whose net grows by about 0.2 fF per um of new wire. The islands
in the channels between macros and at the ends of the rows lie far from any
register (up to about 520 um), so a fix there takes the flop of an island
nearer the registers. The spare report gives each spare flop's distance to
the nearest register.

Tie-off and keeping
~~~~~~~~~~~~~~~~~~~

Every input of every spare, the flops' clock, data, scan data and scan
enable pins included, is on the low output of the island's tie cell, 27
inputs on each tie net. The tie cell's high output and every spare output
stay open. The spare flops are therefore no clock sink and on no chain, and
the chains keep exactly the functional flops.

The islands are made at the start of the placement stage, after the
macros, the lane regions, the pins, the taps and the grid, and before the
first global placement, and are fixed there. Placement, repair, the clock
tree, hold repair, fill, decap and the closure ECO stage move no fixed cell.
The gates, the tie cells and the tie nets are also marked not to be
touched, so that no repair resizes, buffers or removes them. The spare flops
are not marked, because the tree builder stops on a flop that may not be
touched. They carry no clock and lie on no timing path, so no repair
reaches them. Scan stitching and the project's scan checks leave every
instance named ``spare_`` out until a metal-only change puts its output on a
net. A spare so used is logic from then on, and a used spare flop belongs
in a chain.

Targets
~~~~~~~

==================================== ============================ ============================================
Figure                               Target                       Derivation
==================================== ============================ ============================================
spare area                           1% to 2% of the standard-    enough islands for the distance below, and
                                     cell area, without fill,     no more; 138 islands of 106.4 um2 are 1.65%
                                     tap and decap cells          of release 1.4's 0.889 mm2
cells                                approved, at drive 1 or 2    the cell list, and the slews above
distance from any logic cell to the  200 um (Manhattan) for       the commonest drive-1 drivers and every
nearest spare of each type           every type                   spare drive 200 um within 0.75 ns at ss
islands in each region               at least one                 a fix in every unit finds its spares close
==================================== ============================ ============================================

``make spare-report`` measures these on the final layout: the counts, the
area, the count per region, the worst and 95th-percentile distance for each
type and the worst by unit, the spare flops' distance to the nearest
register, and its checks of the tie-off. ``make spare-report-fault`` removes
one region's islands from a copy of the layout and must see the report
fail.

Antennas
--------

The routed design meets the technology LEF's antenna rules as OpenROAD's
checker reads them, which the sign-off command uses. Two views set what
that checker sees. The cell list's LEF gives ``diode_2`` no gate area,
because the kit's LEF states one equal to the diode's diffusion, and a
checker that reads it takes each diode for 0.4347 um2 of gate as well. The
SRAM views give each input pin 0.06 um2 of gate, because the macros' LEFs
state none, and a net into a macro would otherwise not be judged at all.

The flow repairs in three places.

================= ============================================================
Stage             Repair
================= ============================================================
global route      the router's repair (diodes, repeaters and load gates) with
                  30% to spare below each ratio (``ANTENNA_MARGIN``), because
                  detailed routing lengthens some nets
ECO, first check  each net over a limit is routed again on met1 to met3, but
                  for the way into the pin, after the timing passes
ECO, last check   the same on the final wires, after the clock and slew
                  passes, and then the margin below
================= ============================================================

The margin covers the difference between the LEF's view and the GDS. On
release 1.7's GDS, with the gates that the cells draw, a clock net of
500 um on met4 into one ``clkbuf_4`` read 3,813 against its limit of 3,410,
1% above the 3,776 that OpenROAD reads on the same layout with these views.
After the last check, OpenROAD's check therefore runs against the ratios
less 5% (``ANTENNA_ECO_MARGIN``), and each pin that it names gets a diode
beside it, for up to two rounds. The cells that give way to the diodes have
their nets routed again, which can lengthen a net, so the slew pass of the
ECO stage and OpenROAD's check at the true limits follow once more.

On release 1.8's layout (run r41) the global route's repair added 136
diodes, 58 repeaters and 28 load gates, and the ECO stage's checks found no
net over a limit. The margin's check named 139 nets, and two rounds added
174 diodes, after which 15 nets were still within 5%. The final DEF holds
277 diodes. Measured by OpenROAD on the final wires, the worst pin is at
0.987 of its limit, on a net that the slew pass routed again after the
margin, and 18 pins lie within 5% of theirs. The clock net above carries
five diodes and reads 3,827 against 4,106.

Budgets
-------

=================================== ===============================================
Item                                Figure
=================================== ===============================================
usable setup time at ss, 1.60 V,    10.0 ns less 0.3 ns uncertainty and 5% derate
100 C                               on cells and wires, about 9.2 ns
bank loop                           about 5 ns, local to one bank
SRAM read to register               half a cycle less 0.5 ns of macro delay with its
                                    10% derate, so about 4 ns of wire and no logic
cells                               52,447 synthesized at four lanes (run r36)
flops                               18,363: 18,240 on ``clk`` in seven chains of
                                    2,605 or 2,606, and 123 on ``ring_clk`` in
                                    chain 7
power at the typical corner         218.3 mW (121.3 mA at 1.8 V) over the workload,
                                    of which macros 100.9 mW with the allowance and
                                    the clock network 30.5 mW (run r36). Release 1.1
                                    drew 241.1 mW, and the first estimate was 150 mW
static IR drop                      3% per rail (54 mV)
throughput                          one beat per cycle with frames of one size back
                                    to back. A 1080p stream at 120 frame/s with a
                                    pyramid of levels halved down to 15 x 8 cells
                                    is 688,320 beats, with 450 cycles of waits at
                                    the narrower levels, in the 833,333 cycles of
                                    a frame time
=================================== ===============================================

The port budgets are the block's own share of the cycle, counted from the
mean clock arrival at the registers of the corner being timed, as the
constraints set them. The insertion delay itself is therefore not charged to
them, and it is given to chip integration so that the chip's clock can be
placed against it. Its 5% derate is charged, on the register's side of each
port path: about 0.34 ns at ss and 0.12 ns at ff.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The mean clock arrival at the registers, from each clock port, as the
project's clock check measured it on the routed design of run r36 (commit
33122bc), the layout of release 1.7. Chip integration places the chip's
clock edges against these figures, and the port budgets count from them.

============ ========== ========== ==========
Clock        ss 100 C   tt 25 C    ff -40 C
============ ========== ========== ==========
``clk``      5.69 ns    3.14 ns    2.04 ns
``ring_clk`` 5.62 ns    3.10 ns    2.00 ns
============ ========== ========== ==========

The ``clk`` registers arrive between 5.19 and 6.16 ns at ss, and the 24 SRAM
clock pins from 0.30 ns before the registers' mean to 0.27 ns after it (the
clock check on run r36's layout). The mean fell by 0.50 ns at ss from
release 1.2 with the readout's entry rows, which took the slow gated leaves
out of the tree. The ring tree is delayed by its string of clock buffers to
about the core tree's mean arrival, and arrives 0.07 ns before it at ss
(section Clock distribution).

The figures for the SRAM paths rest on the macros' typical-only Liberty views
and are estimates.

Open items
----------

* ``LANES`` = 2 (one beat every other cycle) is not implemented. The top
  stops at elaboration for any value other than 4.
