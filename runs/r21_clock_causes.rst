r21 causes at the macro clock pins and in the ECO stage
=======================================================

Release 1.2's layout (commit c20f4ab, run r20, whose final database is run
r19's) was read before the clock-tree and ECO scripts changed, with the
flow's extraction of its routed design at each corner. ``make clock-pins``
(``scripts/clock_pins.tcl``) traced each SRAM clock pin back to its clock
gate at ss and tt, ``make eco-room`` (``scripts/eco_room.tcl``) measured the
room beside the macros and in the lane regions on the routed database, and
the ECO stage's placement failures of trials 5 and 10 (run r18) were
reproduced on the same routed database.

Macro clock pins
~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by its own ``sdlclkp_4``. Global placement
put every gate beside the logic of its enable, so 12 gates stood 250 to
560 um from their pins, most of them across the macro in the band, and the
tree builder then drove those pins through a ``clkbuf_8`` in the channel
between, 113 to 345 um from the pin. Offset is the pin's clock arrival less
the registers' mean (6.557 ns at ss, 3.607 at tt).

===================== ============= =========== ===================== ================ ==================
SRAM clock pin        gate from pin gate's wire buffer from pin, wire slew ss, tt (ns) offset ss, tt (ns)
===================== ============= =========== ===================== ================ ==================
u_linebuf.u_lb0/clk0  562 um        290 um      273 um, 273 um        0.196, 0.121     +0.575, +0.326
u_linebuf.u_lb0/clk1  447 um        212 um      237 um, 238 um        0.232, 0.144     +0.352, +0.160
u_linebuf.u_lb1/clk0  106 um        105 um      none                  0.195, 0.112     +0.410, +0.177
u_linebuf.u_lb1/clk1  130 um        14 um       113 um, 112 um        0.142, 0.087     +0.212, +0.102
u_slot_a.u_bank0/clk0 263 um        32 um       239 um, 236 um        0.192, 0.117     +0.021, +0.022
u_slot_a.u_bank0/clk1 20 um         20 um       none                  0.122, 0.067     +0.172, +0.100
u_slot_a.u_bank1/clk0 76 um         76 um       none                  0.173, 0.096     +0.119, +0.068
u_slot_a.u_bank1/clk1 94 um         93 um       none                  0.194, 0.109     +0.063, +0.027
u_slot_a.u_bank2/clk0 11 um         9 um        none                  0.114, 0.062     +0.154, +0.070
u_slot_a.u_bank2/clk1 33 um         32 um       none                  0.128, 0.070     -0.222, -0.113
u_slot_a.u_bank3/clk0 50 um         49 um       none                  0.163, 0.091     -0.138, -0.068
u_slot_a.u_bank3/clk1 176 um        15 um       157 um, 156 um        0.137, 0.082     -0.307, -0.174
u_slot_a.u_bank4/clk0 67 um         65 um       none                  0.173, 0.096     -0.305, -0.176
u_slot_a.u_bank4/clk1 300 um        58 um       238 um, 237 um        0.173, 0.107     -0.341, -0.191
u_slot_b.u_bank0/clk0 468 um        225 um      320 um, 321 um        0.221, 0.136     +0.175, +0.102
u_slot_b.u_bank0/clk1 71 um         71 um       none                  0.164, 0.091     +0.056, +0.035
u_slot_b.u_bank1/clk0 428 um        160 um      345 um, 344 um        0.226, 0.138     +0.113, +0.063
u_slot_b.u_bank1/clk1 14 um         13 um       none                  0.116, 0.063     +0.104, +0.062
u_slot_b.u_bank2/clk0 424 um        124 um      345 um, 344 um        0.248, 0.152     +0.140, +0.079
u_slot_b.u_bank2/clk1 112 um        111 um      none                  0.216, 0.125     +0.508, +0.252
u_slot_b.u_bank3/clk0 279 um        18 um       258 um, 257 um        0.195, 0.118     -0.047, -0.034
u_slot_b.u_bank3/clk1 72 um         73 um       none                  0.161, 0.089     -0.400, -0.214
u_slot_b.u_bank4/clk0 486 um        154 um      329 um, 329 um        0.220, 0.134     -0.322, -0.177
u_slot_b.u_bank4/clk1 280 um        40 um       238 um, 237 um        0.157, 0.097     -0.337, -0.182
===================== ============= =========== ===================== ================ ==================

The slowest pin, slot B bank 2's ``clk0`` (0.248 ns at ss), is driven by a
buffer 345 um away with 344 um of wire. Every pin whose gate or buffer stands
within 35 um of it reads 0.11 to 0.13 ns at ss.

The line buffer's write port ``u_lb0/clk0`` is late because of two long
wires, not levels (14, as many as the registers). Its leaf buffer's output
arrives at 6.222 ns, 0.335 ns before the mean. The gate, 562 um from the
pin, drives 290 um of wire into the buffer with 0.312 ns of slew, and the
buffer drives 273 um to the pin, which it reaches at 7.119 ns. The gate and
buffer take 0.90 ns, where a gate beside its pin takes about 0.35 ns. ``u_lb1/clk0`` (+0.410 ns) hangs on a leaf at 6.555 ns, the
mean itself, through 187 um of wire, and its gate drives 105 um to the pin.

ECO stage placement
~~~~~~~~~~~~~~~~~~~

The delay cells of trials 5 (114 ends) and 10 (40 ends) were inserted at
the same ends into release 1.2's routed database and legalized as the ECO
stage did, with every other cell locked. Each time six found no place
(DPL-0036, and DPL-9533: "By their widths alone, 68 um^2 of cells find no
place in the free pieces of rows"). All twelve stand in front of lane
registers (``u_lane2.bin_stage[13]``, ``u_lane3.cordic_z[69]`` and so on):
of trial 10's ends, every one of the six in a lane failed and the other 34
placed, and of trial 5's seven lane ends six failed. A cell inserted in
front of a lane register joins that lane's placement group, so it must be
legalized inside the lane's region.

The room on the routed database, as the share of the rows' area:

========================= ====== ===== ====== ===== ======
Window                    logic  clock decap  tap   free
========================= ====== ===== ====== ===== ======
each lane region          58-60% 0%    14-15% 2%    25%
40 um below ``u_lb1``     48%    2%    15%    2%    34%
40 um below slot A bank 2 48%    1%    13%    2%    36%
40 um above slot B bank 2 52%    2%    15%    2%    29%
other macro edges         0-37%  0-3%  0-44%  1-2%  41-97%
========================= ====== ===== ====== ===== ======

The lane regions keep a quarter of their rows free, but in gaps of two
sites: placement pads every cell by a site on each side, and the decap
cells took every wider piece before routing. A ``dlygate4sd1_1`` is eight
sites wide. Beside the macros there is room to spare; the fullest windows
are the band edges of the three macros nearest the lanes.

With decap cells removed within 10 um of each new cell, in its row and the
rows next to it, and the ordinary logic cells there left free to give way,
all 40 and all 114 cells placed (55 and 215 decap cells removed, 1.7 and
7.6 pF of the 1,100 pF; 52 and 107 neighbours moved).

What was not read
~~~~~~~~~~~~~~~~~

Trials 5 and 10 themselves were not rebuilt: their failing ends were put
into release 1.2's routed database, whose placement differs from theirs in
the clock-tree cells.
