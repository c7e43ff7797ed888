r29 First candidate of release 1.5
==================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
a6a98d7. Its final DEF is byte for byte that of trial 2 (run r28), because
the floorplan's check of the rows against the contract changes nothing in
the database.

The run took 74 minutes. The sign-off command ended in **SIGNOFF PASS** (29
checks passed; frozen, rebuilt, levels, faults and record not applicable).
Every project check passed, the hand-off checks and the pin contract's
abstract comparison among them, but the clock check, which failed one item
at ss::

   FAIL port_registers clk ss: +0.469 ns at u_pix_in.spare_data[22]$_DFFE_PP_/CLK (within 0.40 ns), 249 registers on port paths
   clock check: 50 passed, 1 failed, 3 open

At tt and ff the same register read +0.248 and +0.146 ns, inside the
window. Sign-off's own clock check passed, because it allows 500 ps where
macros take part. The register is one of the pixel input's skid registers
on the north edge, at (2,076.9, 1,256.6) um, on a leaf of four sinks with
three line-buffer registers. The tree stage had put that leaf within
0.2 ns of the mean, and routing took it 0.25 ns later, as it had done to
single SRAM pins in release 1.3 (run r22), which the ECO stage's pin mend
corrects. Release 1.4's worst port register read -0.377 ns.

A first fix moved port registers to other taps at the tree stage. On the
tree stage's estimates it moved eight chain ends, not the late leaf, and
one of them then read 0.462 ns of sink slew at ss once routed, so it was
dropped. A second form at the ECO stage moved single registers a level up
one after another, and each move spoiled the extraction for the next, so
its offsets grew to +2.47 ns and it moved 69 registers. The form kept
(commit 0dbca0c) measures every port register on the extracted wires
first, then takes each leaf that holds one later than 0.35 ns up a level as
a whole, and puts a clock buffer in front of a register earlier than
-0.35 ns.

Figures of this run, which the next candidate replaces:

=============================== ==================== =====================
Figure                          release 1.4 (r26)    r29
=============================== ==================== =====================
setup WNS at ss                 +0.292 ns            +0.219 ns
hold WNS (worst corner)         +0.065 ns            +0.030 ns
power at tt                     220.49 mW            220.31 mW
cell area (sign-off)            \-                   0.899 mm2
clk mean arrival at ss          6.054 ns             6.265 ns
clk skew at ss                  1.060 ns             1.122 ns (open)
clk buffers                     2,248                2,331
worst port register at ss       -0.377 ns            +0.469 ns
=============================== ==================== =====================

The run's ``--record`` rows were not kept, because the next candidate
records its own.
