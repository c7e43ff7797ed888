r03 ring reset boundary
=======================

Commit b12c97b made the flops behind ``pix_tready``, ``hist_tvalid`` and
``ring_out_valid`` clear one cycle ahead of the synchronized reset, so that
no port takes or gives a transfer in any cycle of the reset. Before it, the
testbench allowed one cycle at reset entry in which ``pix_tready`` could
still be high, and ``hist_tvalid`` was masked by a gate after its flop.

The sign-off bench then failed one run:

::

    fail run/test=reset_ring: BENCH FAIL: flit c3c2fde3 was not passed on (at 15503300, cycle 1550)

The flit had arrived at the edge at which the synchronized ring reset rises.
The design now drops it, as the interface manual (Resets) states, while the
bench still expected it to pass. The bench's ring agent was changed to that
rule in commit 3354b22, and all twelve runs pass under sign-off. The pixel
side needed no change, because the bench already treats a beat taken at that
edge as lost with the reset.
