Tideway-HOG unit interfaces
===========================

This manual gives the contract of every signal between the units of
``tideway_hog``. The arithmetic and the schedule that the units implement are
in the specification (Tideway-HOG specification). Every unit is clocked by
``clk`` and reset by ``rst``, the synchronous active-high output of the core
reset synchronizer, except the ring side of ``hog_ring``. A pulse is high for
one cycle. Only control state and valid bits take the reset; data registers
have none.

Pixel input to line buffer
--------------------------

``hog_pix_in`` takes at most one beat per cycle from its skid buffer. A taken
beat of an enabled frame gives, in the same cycle:

============== ===========================================================
Signal         Meaning
============== ===========================================================
``wr_valid``   write ``wr_data`` into word ``wr_word`` of line buffer
               ``wr_sel`` (the parity of the input line)
``st_valid``   a gradient step for input lines 1 and later, and for each of
               the W/4 steps of the end-of-frame line
``st_word``    word index n of the step
``st_y``       gradient row of the step (input line - 1, or H-1 at the end of
               the frame)
``st_mid_sel`` buffer that holds the middle line (parity of ``st_y``)
``st_top_copy`` the line above is the middle line again (gradient row 0)
``st_bot_copy`` the line below is the middle line again (end-of-frame line)
``st_data``    the line below (the taken beat), when ``st_bot_copy`` is 0
``st_last_word`` n = W/4 - 1
``st_width``,  the geometry of the step's frame, in cells, and its row-0
``st_height``, slot
``st_row0_slot``
============== ===========================================================

An end-of-frame step and a line-0 write of the next frame may come in one
cycle. ``hog_linebuf`` reads word n of both buffers for each step and performs
each write one cycle after the cycle in which ``hog_pix_in`` gave it, so a
step's read always comes before the write of the same word by a later beat.

Line buffer to gradients
------------------------

``hog_linebuf`` gives each step back, in order and after a fixed latency,
with its three words aligned: ``lb_top`` (line y-1), ``lb_mid`` (line y) and
``lb_bot`` (line y+1), each already replicated where the step asked for it.
The position fields are passed through unchanged.

Gradients to lanes and crossbar
-------------------------------

``hog_grad`` gives each word of each gradient row exactly once, in order, at
most one per cycle. Word n is given once word n+1 of the same row has
arrived, or at once when n is the last word. Lane k (0 to 3) takes pixel
x = 4n + k:

=============== ==========================================================
Signal          Meaning
=============== ==========================================================
``grad_valid``  the four pixels below are valid
``grad_gx``     gx of lane k in bits 9k+8 to 9k, 9-bit signed
``grad_gy``     gy of lane k, alike
``grad_dx``     (x - 4) & 7 of lane k in bits 3k+2 to 3k
``grad_dy``     (y - 4) & 7, common to the lanes
``pos_y``       gradient row y
``pos_word``    word n
``pos_width``,  the frame's geometry in cells and its row-0 slot
``pos_height``,
``pos_row0_slot``
=============== ==========================================================

Lanes
-----

``hog_lane`` gives ``out_valid`` exactly ``LANE_LATENCY`` (16) cycles after
``in_valid``, with ``out_bin`` the lower bin index and ``out_votes`` holding
V[s][t][h] (specification, Votes) in bits 11i+10 to 11i, where
i = 4s + 2t + h. The crossbar delays the position fields by the same 16
cycles.

Crossbar to control
-------------------

``hog_xbar`` gives each slot at most one operation per cycle (``upd_a_*`` for
slot A, ``upd_b_*`` for slot B), in the order of the specification (Groups and
cell updates):

=================== =======================================================
Signal              Meaning
=================== =======================================================
``upd_x_valid``     an operation on column ``upd_x_col`` of cell row
                    ``upd_x_row``
``upd_x_first``     the operation is a first touch
``upd_x_emit``      first touch of a cell row of 2 or more
``upd_x_emit_row``  ``upd_x_row`` - 2, the row of the emitted cell
``upd_x_emit_last`` ``upd_x_col`` = C - 1
``upd_x_delta``     the nine deltas, bin b in bits 16b+15 to 16b
``row_done``        pulse, no earlier than the last operation of gradient
                    row H-5 (``row_done_last`` 0) or H-1 (``row_done_last``
                    1) of a frame
``row_done_row``    the finished cell row: R-2 or R-1
``row_done_slot``   its slot
``row_done_width``  the frame's width in cells
=================== =======================================================

Control to slots
----------------

``hog_ctrl`` registers the crossbar's operations and inserts its sweeps into
the idle slot. ``op_x_sweep`` marks a sweep (first touch with zero deltas that
clears the tag). An operation never comes from both sources in one cycle.

Slots to readout
----------------

``hog_slot`` gives ``emit_valid`` for each operation with ``op_emit``, a fixed
number of cycles after the operation, with the old word split into
``emit_bins`` (bin b in bits 16b+15 to 16b) and ``emit_tag``, and the
operation's ``op_emit_row``, ``op_col`` and ``op_emit_last`` as
``emit_row``, ``emit_col`` and ``emit_last``. Both slots have the same latency.

Readout and control
-------------------

At most one slot emits in a cycle. ``hog_readout`` writes each emission into
its FIFO, gives ``tag_error`` as a pulse when ``emit_tag`` differs from
``0x8000 | emit_row``, and gives ``fifo_pop`` as a pulse when a beat leaves on
``hist_*``. ``readout_busy`` is high while the FIFO or the output skid buffer
holds a beat.

Control to pixel input
----------------------

=================== ==========================================================
Signal              Meaning
=================== ==========================================================
``init_done``       the reset sweeps have finished (level)
``credit_ok``       a FIFO entry may be reserved by a beat taken this cycle
                    (level, registered)
``slot_clean``      bit s: slot s is clean (level)
``reserve``         pulse: a beat that reserves an entry was taken
``claim``,          pulse: the first beat of line 1 or line 5 was taken and
``claim_slot``      claims slot ``claim_slot``
``abandon``,        pulse: a start of frame came in mid-frame. The input takes
``abandon_width``   no beat until ``abandon_done``
``abandon_done``    pulse: the abandonment has finished
``frame_error``     pulse: a malformed frame was seen
``input_busy``      a frame is active at the input, an end-of-frame line runs,
                    an abandonment waits, or an enabled frame's first beat
                    is taken
=================== ==========================================================

``hog_ctrl`` waits ``DRAIN_CYCLES`` (64) after ``abandon`` so that every beat
taken before it has issued its operations, then finishes the sweeps that
were running, completes each row whose emission had begun, clears both slots
over ``abandon_width`` columns and gives ``abandon_done``.

Core to ring
------------

``cfg_valid`` is low after a core reset until the first configuration word
has been taken. ``cfg_enable``, ``cfg_width`` and ``cfg_height`` hold the last
word taken. ``stat_busy`` and ``stat_frames`` are levels. ``evt_tag_error`` and
``evt_frame_error`` are pulses that the core side of the status crossing
collects until they are loaded.
