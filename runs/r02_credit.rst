r02 credit short by one
=======================

The backpressure run of the testbench holds ``hist_tready`` low across the
first-touch rows of a 128 x 32 frame. It failed on the RTL before commit
06d7f09:

::

    BENCH FAIL: with hist_tready low, beat 702 of a 128 x 32 frame (line 21 word 30,
    first-touch reservation 32) was never taken, although 32 reservations fit the
    32-entry FIFO (704 beats accepted, the last two held in the skid buffer)

The control kept the last FIFO entry for a sweep that might reserve in the
same cycle as the input, so the input could hold only 31 reservations. The
specification lets a beat reserve any free entry. The control now lets the
input take the last entry and makes a sweep that would reserve in the same
cycle wait one cycle, and the specification says so (Readout). The FIFO
still cannot overflow: the readout's assertion and the control's bound on
the reservation count held in every run afterwards.

============================ ========= =========
Run                          before    after
============================ ========= =========
backpressure                 fail      pass
reservations the input holds 31        32
============================ ========= =========

The synthesized netlist of the earlier RTL still fails the same run in the
gate-level simulation, which is why gatesim waits for a run on a netlist of
the current RTL.
