Tideway-HOG interface
=====================

Tideway-HOG takes a luma stream of four pixels a beat and returns one
144-bit histogram beat for every 8x8 cell of each frame. Frame geometry and
enable are set, and status is read, over a configuration ring. This manual
gives what is seen at the ports and in the registers, fully enough to verify
the block from it. The arithmetic that produces the bins is in the
specification (Tideway-HOG specification, Data path).

Ports
-----

=================== ===== ===== ============ ==========================================
Port                Dir   Bits  Clock        Function
=================== ===== ===== ============ ==========================================
``clk``             in    1                  core clock, 100 MHz in function
``rst_n``           in    1     async        core reset, active low
``ring_clk``        in    1                  ring clock, 25 MHz, asynchronous to ``clk``
``ring_rst_n``      in    1     async        ring reset, active low
``pix_tdata``       in    32    ``clk``      four pixels, byte k is pixel 4n+k
``pix_tvalid``      in    1     ``clk``      beat valid
``pix_tready``      out   1     ``clk``      beat taken when high with ``pix_tvalid``
``pix_tuser``       in    1     ``clk``      start of frame, on the first beat
``pix_tlast``       in    1     ``clk``      end of line, on the last beat of a line
``hist_tdata``      out   144   ``clk``      bin b of the cell in bits 16b+15 to 16b
``hist_tuser``      out   16    ``clk``      cell row in bits 15:8, cell column in 7:0
``hist_tlast``      out   1     ``clk``      last cell of a cell row
``hist_tvalid``     out   1     ``clk``      beat valid
``hist_tready``     in    1     ``clk``      beat taken when high with ``hist_tvalid``
``ring_in_valid``   in    1     ``ring_clk``   flit valid
``ring_in_data``    in    32    ``ring_clk``   flit
``ring_out_valid``  out   1     ``ring_clk``   flit valid
``ring_out_data``   out   32    ``ring_clk``   flit
``scan_en``         in    1                  scan shift enable, 0 in function
``scan_in``         in    8                  scan chain inputs
``scan_out``        out   8                  scan chain outputs
=================== ===== ===== ============ ==========================================

All outputs come straight from flops. All inputs but the clocks, the resets
and ``scan_en`` go only to flops. The port timing budgets are in the
specification (Budgets) and in the constraints.

Pixel input
-----------

A frame is a sequence of H lines of W/4 beats each. The first beat carries
``pix_tuser`` and the last beat of every line carries ``pix_tlast``. The
block samples enable and geometry on the ``pix_tuser`` beat, so a frame is
processed with the configuration that the core held at its first beat.

================================= ===================================================
Beat                              Outcome
================================= ===================================================
``pix_tuser`` while no frame is   starts a frame. With enable 0 the frame is taken
active                            and dropped up to the next ``pix_tuser``
no ``pix_tuser`` while no frame   taken and dropped
is active
``pix_tlast`` misplaced           frame error set, beat processed as the geometry
                                  says
``pix_tuser`` in an active frame  frame error set, frame abandoned (see below), the
                                  beat then starts a new frame
beat after the last beat of a     no frame is active: dropped unless it carries
frame                             ``pix_tuser``
================================= ===================================================

``pix_tready`` is low while the core is in reset, until both slots have been
cleared and the first configuration word has arrived after a core reset,
and while one of the input conditions of the specification (Pixel input and
its conditions) holds a beat. With frames of one size back to back and
``hist_tready`` high the block takes one beat per cycle.

Abandoned frame
~~~~~~~~~~~~~~~

Every beat taken before the mid-frame ``pix_tuser`` is processed. Every cell
that those beats caused to be emitted leaves, the previous frame's last cell
row included. A cell row whose emission had begun is emitted to its last
column with ``hist_tlast``. No other cell of the abandoned frame leaves. The
new frame starts once both slots are cleared. With ``hist_tready`` high, the
waiting beat leaves the skid buffer DRAIN_CYCLES (64) plus 9 cycles of
``clk`` after its handshake, or after the last step of a running
end-of-frame line, plus one cycle for each column swept after the drain.
These are the rest of a running sweep, the rest of a row whose emission had
begun and the clearing sweep over the abandoned frame's width.

Histogram output
----------------

Each frame gives C x R beats in raster order of cells: row 0 column 0 to
C-1, then row 1, and so on, with ``hist_tlast`` on column C-1. Frames follow
in the order they arrived. ``hist_tready`` may stay low for any time. No beat
is lost: the input stops taking beats that would need room in the output
FIFO, and the sweeps that emit the last two cell rows of a frame pause.

A bin saturates at 65,535.

Ring
----

A flit is 32 bits with ``ring_in_valid`` high:

======== ========= ====================================================
Bits     Field     Meaning
======== ========= ====================================================
31:30    op        0 idle, 1 write, 2 read request, 3 read response
29:24    node      node addressed (a write or read request), or the
                   node that answers (a read response)
23:16    address   register address
15:0     data      write data, or read data in a response
======== ========= ====================================================

Every flit leaves on ``ring_out_*`` exactly one ``ring_clk`` cycle after it
arrived. A flit is changed only when it is a write or a read request whose
node equals the parameter ``NODE_ID`` (default 1):

================================= ===================================================
Flit for this node                Leaves as
================================= ===================================================
write                             idle flit, all fields zero, ``ring_out_valid`` high
read request                      read response, same node and address, data the
                                  register's value
idle, read response               unchanged
================================= ===================================================

Registers
~~~~~~~~~

The ring node has a revision, which reads back in the identity register.
Release 1.3 has revision 0. Releases 1.4 and 1.5 have revision 1, which adds the
revision field and the scratch register. Release 1.6 has revision 2, which
adds the geometry lock. The Rev column gives the first revision that has
each field.

======== ========= ====== ======= ==== =============================================
Address  Name      Bits   Reset   Rev  Access and function
======== ========= ====== ======= ==== =============================================
0x00     identity  15:8   0x48    0    read. Block code
                   7:4    2       1    read. Revision of the ring node
                   3:0    4       0    read. LANES
0x01     control   0      0       0    read, write. Enable
                   1      0       2    read, write 1 to set. Lock
0x02     geometry  7:0    240     0    read, write. Width in cells, 8 to 240
                   15:8   135     0    read, write. Height in cells, 2 to 255
0x03     status    0      0       0    read. Busy
                   1      0       0    read, write 1 to clear. Geometry error
                   2      0       0    read, write 1 to clear. Tag error
                   3      0       0    read, write 1 to clear. Frame error
0x04     frames    15:0   0       0    read. Frames completed, wrapping
0x05     scratch   15:0   0       1    read, write. Holds the last value written
======== ========= ====== ======= ==== =============================================

Unlisted bits read as 0. Other addresses read as 0 and ignore writes. A
write to a read-only register is ignored and still leaves as an idle flit. A
write to status clears the error bits whose data bits 3:1 are 1.

Revision 0 reads 0 in identity bits 7:4 and 0 at address 0x05, and ignores
writes there. Revision 1 reads 1 in identity bits 7:4, so its identity reads
0x4814 at four lanes. Revision 2 reads 2 there, and its identity reads 0x4824
at four lanes. Revisions 0 and 1 read 0 in control bit 1 and ignore it in a
write.

The scratch register takes all 16 data bits of a write to 0x05, which leaves
as an idle flit like any other write to this node. Only the ring reset clears
it: a core reset leaves it unchanged. A read in the same ``ring_clk`` cycle as
a write cannot happen, because each cycle carries one flit. A read in the cycle
after a write returns the new value.

A geometry write is taken whole, width and height together. A value outside
the range leaves the register unchanged and sets the geometry error.

Software sets Lock once it has written the frame size, so that a stray
write cannot change the geometry of a running product. A write to control
takes Enable from data bit 0 and sets Lock when data bit 1 is 1. Writing 0
to bit 1 leaves Lock as it is, and only the ring reset clears it. A core
reset alone leaves it set. While Lock is 1, a geometry write leaves the
register unchanged and sets the geometry error, as a value out of range
does, and Enable stays writable.

Busy, the frame count and the error events come from the core. A read
shows busy and the frame count as the core had them at most 9 cycles of
``ring_clk`` plus 2 of ``clk`` before the read.

Timing of configuration
~~~~~~~~~~~~~~~~~~~~~~~

The control and geometry registers reach the core in a four-phase handshake
that repeats without pause. A round takes 6 cycles of ``ring_clk``, and a
write reaches the core's copy within 6 cycles of ``ring_clk`` plus 3 of
``clk`` (270 ns) of the ``ring_clk`` edge that takes the write flit. After
either reset the crossing waits about
270 ns before its first round. The core uses its copy at the next ``pix_tuser`` beat, so a frame
starts with either the old or the new word, never a mix.

Requests that meet
------------------

=========================================== ===========================================
Case                                        Outcome
=========================================== ===========================================
operations on one cell in consecutive       applied in issue order: each sees the sum
cycles, or up to four cycles apart          of all earlier updates through forwarding,
                                            and the macro is not read
line-buffer read and write of one word      the read of a step comes first, the write
                                            of the new word one cycle later
a frame ending while the next one starts    the end-of-frame line reads each word
                                            before the next frame's line 0 writes it
write of 1 to a status bit that is sampled  the bit stays set
on the ``ring_clk`` edge at which a new
event of that kind sets the bit
geometry written while a frame runs         the running frame keeps its geometry,
                                            the next frame takes the new one
enable cleared while a frame runs           the running frame completes, the next
                                            frame is dropped
read of status while the core is in reset   the last value carried before the reset
                                            until the core's side resumes
emissions of both slots                     never in the same cycle, by schedule
write to control with data bits 1:0 = 11    Enable and Lock are both 1 from the next
                                            ``ring_clk`` cycle
geometry write in the flit after the one    ignored, and the geometry error is set: Lock
that sets Lock                              is 1 from the cycle after the write to
                                            control
read of control in the flit after the one   reads Lock as 1
that sets Lock
write to control with bit 1 = 0 while Lock  Enable takes bit 0 and Lock stays 1
is 1
geometry write while Lock is 1, out of      the register is unchanged and the geometry
range or in range                           error is set, once for each write
write 1 to status bit 1 in the flit after   the bit is clear after the status write; the
a locked geometry write                     next locked geometry write sets it again
ring reset while Lock is 1, in the same     the reset wins: Lock is 0 after the reset,
cycle as a write that sets it               and the first write after it is taken as in
                                            an unlocked node
core reset while Lock is 1                  Lock stays 1, and the core takes the
                                            locked geometry with the next configuration
                                            word
=========================================== ===========================================

Resets
------

======================= =========================== =====================================
Reset                   Minimum time low at the pin What it clears
======================= =========================== =====================================
``rst_n``               4 cycles of ``clk``         the core: input, pipeline valid bits,
                                                    slots (swept after the reset), FIFO,
                                                    frame count, core side of both
                                                    crossings
``ring_rst_n``          4 cycles of ``ring_clk``    the ring node, its registers and its
                                                    side of both crossings
======================= =========================== =====================================

A reset of one domain alone leaves the other running:

* After a core reset alone the ring keeps its registers. The core takes the
  next configuration word, sweeps both slots, then sets ``pix_tready``.
  Frames and cells in flight are lost, and beats that arrive before the
  next ``pix_tuser`` are dropped. The frame count restarts at 0.
* After a ring reset alone the core keeps its copy of the configuration and
  goes on with the frame in progress. The next round carries the reset
  values (enable 0), so the next frame is dropped until software writes the
  registers again. Status events that were in the crossing may be lost.

No port takes a transfer while the logic behind it is in reset. The
synchronized reset lasts from the third edge after the pin falls to the
third edge after it rises. ``pix_tready`` and ``hist_tvalid`` are low in
every cycle of the synchronized core reset, and ``ring_out_valid`` is low and
arriving flits are dropped in every cycle of the synchronized ring reset.
Transfers on the edges before the synchronized reset starts complete
normally and are then lost with the reset. The first cycle after each
synchronized reset ends may carry a transfer: a ring flit in that
``ring_clk`` cycle is handled, and a pixel beat offered in that cycle waits
at the port until ``pix_tready`` rises.

Scan
----

In mode ``shift`` ``scan_en`` is 1 and both clocks run at 40 ns as one tester
clock. Eight chains run from ``scan_in[i]`` to ``scan_out[i]``. In function
``scan_en`` must be 0.
