Tideway-HOG integration notes
=============================

Tideway-HOG is handed to chip integration as one flat hardened block of
4,459.69 x 1,274.20 um. It holds sky130_fd_sc_hd cells from the approved
cell list and twelve OpenRAM SRAM macros, routes its signals on met1 to met4
and brings its supplies out as horizontal straps on met5. It has two clocks
(``clk`` and ``ring_clk``), a reset for each and two modes, function
(``func``) and scan shift (``shift``). Its ports and registers are specified
in the interface manual (Tideway-HOG interface, section Ports).

The block handed over is release 1.8, release 1.7's design with a new
layout from global routing on. The figures below that depend on the
layout come from run r41 (commit 8896aad) where a table or paragraph
names that run. Those that name run r36 are release 1.7's and were not
measured again on release 1.8's layout, which has release 1.7's placement
and clock trees and new routes. The views are written into
build/handoff/ with the constraints of release 1.2, which are unchanged.

Release 1.8
-----------

Release 1.8 has release 1.7's function, pins and clock trees, and meets the
antenna rules on the GDS with a margin. Release 1.7's GDS had a clock net
over the met4 limit (3,813 against 3,410 at ``clkbuf_10_11_0_clk/A``,
measured with the gates that the cells draw), because every antenna check
read the kit's diode cell as gate area as well (section Cell list). The
global route's repair and the ECO stage now read the diode as diffusion
alone, and the ECO stage keeps every net 5% below its limits where two
rounds of diodes reach that (Tideway-HOG specification, section Antennas).

==================== ========================================================
View                 Change in release 1.8
==================== ========================================================
GDS                  new from global routing on, with 277 antenna diodes
                     (release 1.7: 79); placement, clock trees and spare
                     islands as release 1.7's
netlists             new: the diodes and the cells that the repairs and the
                     ECO stage changed; the same ports and chain orders
abstract (LEF)       the same outline, pins and pin shapes as the pin
                     contract, by ``make check-pins`` (run r41); the ports'
                     antenna areas measured anew, without the diodes' gate
                     area
timing models        new, from the new layout, with the same pins
SPEF                 new
SDC                  the same constraints, with the new mean clock arrivals
                     written in
==================== ========================================================

Release 1.7
-----------

Release 1.7 has release 1.6's function with one change: busy (status bit 0)
reads 1 throughout an abandoned frame, from the handshake of the mid-frame
``pix_tuser`` beat until that beat's frame is active (Tideway-HOG
specification, section Status crossing). Release 1.6 read 0 there for one
``clk`` cycle after the abandonment started and for two before the new
frame was active, so a status read could show busy 0 in the middle of an
abandonment. The RTL carries ring node revision 2, the geometry lock, which
release 1.6 made in metal alone, and the layout is built from it.

==================== ========================================================
View                 Change in release 1.7
==================== ========================================================
GDS                  new: every cell is placed and routed again, with the
                     138 spare islands placed anew
netlists             new: the same ports, new cell and net names, and new
                     chain orders
abstract (LEF)       the same outline, the same 288 pins and the same 378
                     pin shapes as the pin contract, by ``make check-pins``
                     (run r37)
timing models        new, from the new layout, with the same pins
SPEF                 new
SDC                  the same constraints, with the new mean clock arrivals
                     written in
==================== ========================================================

The pins are the agreement with chip integration. They are held in the pin
contract, generated from release 1.4's final layout, and the floorplan fixes
them before placement, so a new implementation keeps them. They change only
in a new revision of that agreement. The pin table at the end of this
manual gives them.

Spare islands
-------------

Each island holds two ``inv_2``, a ``buf_2``, two ``nand2_2``, an
``and2_2``, an ``or2_2``, an ``and3_2``, an ``a21o_2``, an ``o21a_2``, a
``mux2_2`` and an ``sdfxtp_2``, whose every input, the flop's clock and scan
pins too, is held low by the island's own ``conb_1`` on the tie net
``spare_REGION_NN_lo``. Their outputs are open. A metal-only fix cuts the
inputs that it uses from the tie net and wires them and the output on met1
to met4. The spare flop is on no scan chain. A fix that adds a register
hangs it on the leaf of the nearest register of its clock, and scan can
stitch it in a later revision. The table below lists the islands of the
release layout with their places.

.. include:: integration_spares.rst

Outline and orientation
-----------------------

The block is placed unturned (R0), with its north edge facing the image
signal processor and its south edge the classifier. Mirrored about the x
axis it would turn the pixel pins to the classifier, and mirrored about the
y axis it would swap the ring's input and output edges. Turned by 90 degrees
it would set its met5 straps vertical.

===================================== ==============================================
Item                                  Value
===================================== ==============================================
outline                               4,459.690 x 1,274.200 um (5.68 mm2, aspect 3.50)
origin                                south-west corner
pixel pins (``pix_*``)                north edge, met2
histogram pins (``hist_*``)           south edge, met2
clocks, resets, ring input, scan      west edge, met3
ring output (``ring_out_*``)          east edge, met3
signal pin shape                      0.14 x 0.485 um on met2, 0.80 x 0.30 um on met3
supply pins                           ``VDD`` and ``VSS``, straps on met5 (see Power)
obstructions                          met1 to met4 over the whole outline, clear of
                                      the pin shapes
===================================== ==============================================

No chip wire may cross the block on met1 to met4. met5 is left free for the
chip's power straps alone.

The position of each pin stands in the section Tideway-HOG pin positions at
the end of this manual. That section is generated from the abstract in the
hand-off folder by ``make pin-table``, with ``LAYOUT_RUN`` naming the run
(for example ``LAYOUT_RUN='run r13 (commit b3cf12e)'``), and is committed
with its generator.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final
database of the flow, and ``make check-handoff`` checks them. The abstract
is checked against the layout and the netlist (outline, ports, edges,
layers, supplies, obstructions), the timing models against the netlist, the
worst slack that the views give against the sign-off report, every port of
each timing model against the block's own timing (see Timing models), and
both netlists against the approved cell list. The corners are
``ss_100C_1v60``, ``tt_025C_1v80`` and ``ff_n40C_1v95``, and the modes
``func`` and ``shift``.

==================================== ================================== ==================================
File                                 Contents                           Made by
==================================== ================================== ==================================
``tideway_hog.gds``                  layout, with the layouts of the    the flow's GDS stage, which merges
                                     cells and SRAMs merged in          the kit's cell and macro layouts
``tideway_hog.v``                    netlist without physical-only      the flow's final netlist
                                     cells, for timing and simulation
``tideway_hog_power.v``              netlist for chip LVS with every    written from the final database,
                                     supply pin connected to ``VDD``    without the fill cells, which hold
                                     or ``VSS``                         no device
``tideway_hog.lef``                  abstract                           written from the final database
``tideway_hog_CORNER.lib``           timing model in ``func``           one corner at a time from the
                                                                        ``func`` constraints without their
                                                                        driving cells, with the corner's
                                                                        parasitics
``tideway_hog_boundary_CORNER.sdc``  boundary constraints that chip     from the ``func`` constraints and
                                     timing reads with the model of     the clock arrivals at the reset
                                     the corner                         synchronizers, measured on the
                                                                        hand-off views
``tideway_hog_CORNER.spef``          parasitics of the routed layout    extracted with the kit's rules for
                                                                        the corner (max, nom and min), as
                                                                        sign-off extracts them
``tideway_hog_MODE_CORNER.sdc``      constraints of the mode            the block's constraints, with the
                                                                        corner's mean clock arrivals
                                                                        written in as figures
``restrict_cells.py``                the cell-list script               copied from the repository
``README.rst``                       summary of the folder and its      generated with the views
                                     arrivals
==================================== ================================== ==================================

The SRAMs are the kit's macros. Block LVS treated them as the kit's black
boxes, and chip LVS needs them treated the same way.

Clocks
------

================ ============== ============== =============================================
Clock            ``func``       ``shift``      Relation
================ ============== ============== =============================================
``clk``          10.0 ns        40.0 ns        core clock
``ring_clk``     40.0 ns        40.0 ns        asynchronous to ``clk`` in ``func``. In
                                               ``shift`` both ports carry one tester clock
================ ============== ============== =============================================

Each clock has one tree from its pin on the west edge. The insertion delay
below is the mean clock arrival at the block's registers, measured from the
clock port on the routed layout with the corner's parasitics. The
``ring_clk`` tree is delayed at its root to about the mean arrival of
``clk``. The chip must place the clock edges of the registers that face the
block's ports at the port clock's arrival at the block's pin plus these
figures.

========================================================== ========== ========== ==========
Figure (run r41, commit 8896aad)                           ss 100 C   tt 25 C    ff -40 C
========================================================== ========== ========== ==========
``clk`` mean arrival at the registers (ns)                 5.707      3.149      2.042
``ring_clk`` mean arrival at the registers (ns)            5.655      3.114      2.012
``clk`` port register farthest from the mean (ns)          0.325      0.170      0.102
``ring_clk`` port register farthest from the mean (ns)     0.011      0.006      0.004
``clk`` pin capacitance (pF, run r36)                      0.0724     0.0678     0.0635
``ring_clk`` pin capacitance (pF, run r36)                 0.1351     0.1314     0.1196
========================================================== ========== ========== ==========

Release 1.7 (run r36) had ``clk`` at 5.689, 3.139 and 2.037 ns and
``ring_clk`` at 5.622, 3.098 and 2.001 ns. The tree of release 1.8 has
1,839 buffers on ``clk``, two more than release 1.7's, both from the ECO
stage's leaf copies.

The arrivals and the port register figures come from the sign-off command's
clock check, the pin capacitances from the hand-off timing models. The
spread of the port registers and the 5% derate on the tree are charged to
the block's share of each port path, so the chip does not count them.

Inside the block the ``clk`` registers arrive 1.111 ns apart at ss (0.590 ns
at tt, 0.346 ns at ff, run r41), which the block's own timing covers. That spread is
over the specification's target of 0.6 ns at ss and is open (Tideway-HOG
specification, section Clock distribution); it does not reach the ports,
whose registers lie within 0.33 ns of the mean.

The 24 SRAM clock pins arrive within -0.333 to +0.226 ns of the registers'
mean at ss (-0.203 to +0.102 ns at tt, -0.130 to +0.056 ns at ff), each
driven by its own clock gate (the project's clock check on run
r41's layout). No port path passes through a
macro, so these figures concern only the block's own timing.

Port budgets
~~~~~~~~~~~~

A port's budget is the block's share of the cycle, counted from the mean
clock arrival of the corner being timed. The rest of the cycle belongs to
the chip. The data ports are registered at the edge of the block, and no
port path passes through an SRAM.

=============== ========= ============ ========== ========== ==========================================
Interface       Mode      Clock        Block (ns) Chip (ns)  Ports
=============== ========= ============ ========== ========== ==========================================
pixels          ``func``  ``clk``      4.0        6.0        ``pix_tdata``, ``pix_tvalid``,
                                                             ``pix_tuser``, ``pix_tlast`` (in),
                                                             ``pix_tready`` (out)
histograms      ``func``  ``clk``      4.5        5.5        ``hist_tdata``, ``hist_tuser``,
                                                             ``hist_tlast``, ``hist_tvalid`` (out),
                                                             ``hist_tready`` (in)
ring            both      ``ring_clk`` 20.0       20.0       ``ring_in_*``, ``ring_out_*``
scan 0 to 6     ``func``  ``clk``      4.0        6.0        ``scan_in[6:0]``, ``scan_out[6:0]``
scan 7          ``func``  ``ring_clk`` 20.0       20.0       ``scan_in[7]``, ``scan_out[7]``
shift           ``shift`` ``clk``      20.0       20.0       every data port but the ring's and
                                                             chain 7's
shift, chain 7  ``shift`` ``ring_clk`` 20.0       20.0       ``scan_in[7]``, ``scan_out[7]``
=============== ========= ============ ========== ========== ==========================================

With A the mean arrival of the port's clock at the corner, T the period and B
the block's share, the constraints set the external delays as follows.

========= ================= ==========
Delay     Maximum           Minimum
========= ================= ==========
input     A + T - B         A
output    T - B - A         -A
========= ================= ==========

The far side is thus taken to be a register clocked at the block's mean
arrival. A chip register placed there has T - B for its clock-to-output and
wire up to an input pin, or for its wire and setup from an output pin. For
example the pixel inputs at ss take a maximum input delay of
5.707 + 10.0 - 4.0 = 11.707 ns (run r41). The minimum delays leave no margin beyond the
mean, so hold at the ports rests on the chip's clock-to-output and wire
delays. Run r41 met hold at ff by 0.032 ns on its worst path, so a
chip register that launches these inputs must not see its edge earlier than
the mean arrival by more than its shortest clock-to-output and wire delay.

The block's constraints compute A when they are read, and it is 0 before
the trees are built. In the hand-off SDC files A is written as a figure for
each corner (``core_arrival`` and ``ring_arrival``), the clocks are
propagated, and the files need nothing but a timer. The ``func`` and
``shift`` files of one corner hold the same figures.

The constraints also assume the port conditions below. A chip that drives or
loads the ports differently must time them again with its own conditions.

============================================ ===============================================
Ports                                        Assumed
============================================ ===============================================
``clk``, ``ring_clk``                        driven by ``sky130_fd_sc_hd__clkbuf_8``
other inputs                                 driven by ``sky130_fd_sc_hd__buf_2``
``pix_tready``, ``hist_*``, ``scan_out``     10 fF load
``ring_out_*``                               20 fF load
============================================ ===============================================

``rst_n`` and ``ring_rst_n`` are asynchronous and reach only the first stage
of their synchronizers. The constraints bound them to one core cycle inside
the block and leave hold unchecked. Chip timing against the timing models
carries that bound through the boundary constraints (see Timing models).
``scan_en`` is held constant in each mode and is not timed.

Timing models
-------------

``tideway_hog_CORNER.lib`` models the block in ``func`` at one corner. It is
extracted from the routed layout with the corner's parasitics and the
``func`` constraints, without their driving cells, one corner per session.
Chip timing must read each model together with
``tideway_hog_boundary_CORNER.sdc`` of the same corner. No model covers
``shift``.

Each data port has arcs against its own clock only. Every arc counts from
the clock edge at the block's clock pin, so the clock's insertion delay
inside the block is part of the arc.

================================== ================ ==========================================
Ports                              Arcs             Notes
================================== ================ ==========================================
data inputs                        setup, hold      include the block's 5% derate
data outputs                       clock to output  written without the derate
``rst_n``, ``ring_rst_n``          setup            against ``clk`` and ``ring_clk``, no hold
                                                    arc
``scan_en``                        none             held constant by the constraints
``clk``, ``ring_clk``              clock tree path  insertion delay, minimum period and pulse
                                                    width
================================== ================ ==========================================

The exceptions of the constraints reach the models as follows. The
crossings between ``clk`` and ``ring_clk`` are bounded and false-pathed for
hold between the two clocks. They act only on paths between registers
inside the block, which a model does not contain, and no port is timed
against the other clock, so nothing of the crossings reaches chip timing.
The hold false path on the resets holds in the models, which have no hold
arc there. The bound of one core cycle on the resets ignores clock latency,
which a Liberty setup arc cannot express, because the arc counts from the
clock edge at the pin. The reset arcs therefore take off the clock's arrival
at the first stage of each synchronizer. The models also give their
clock-to-output arcs without the derate that their setup and hold arcs
include. Without the boundary constraints, chip timing at ss would give the
outputs 0.35 to 0.53 ns more slack than the block's own timing, on setup and
on hold, and ``rst_n`` 5.85 ns more.

The models are handed over as extracted, and the boundary constraints carry
both corrections. Reset arcs rewritten without the clock arrival would be
wrong for a chip that times a reset from a register on the same clock.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

The boundary constraints find every instance of ``tideway_hog`` by its cell
and apply the following to it. An instance derate takes precedence over a
global one, so the block keeps its own derate whatever the chip sets for its
own cells. Each reset is bounded with ``set_max_delay -ignore_clock_latency``
to the block's pin, by the block's 10 ns less the clock's arrival at the
first stage of its synchronizer. The path from the chip's reset source to
the pin and the block's own path to the first stage must thus fit in one
core cycle together.

============================================= ============ ============ ============
Figure (run r36, commit 33122bc)              ss 100 C     tt 25 C      ff -40 C
============================================= ============ ============ ============
derate of the delay arcs, early and late      0.95, 1.05   0.95, 1.05   0.95, 1.05
``clk`` arrival at the ``rst_n`` first stage  5.424        2.994        1.937
(ns)
``rst_n`` bound at the pin (ns)               4.576        7.006        8.063
``ring_clk`` arrival at the ``ring_rst_n``    5.081        2.783        1.791
first stage (ns)
``ring_rst_n`` bound at the pin (ns)          4.919        7.217        8.209
``rst_n`` slack, block's own timing (ns)      7.682        8.742        9.203
``ring_rst_n`` slack, block's own timing (ns) 7.417        8.526        9.043
============================================= ============ ============ ============

The arrivals are counted from the first cell on the clock port's net. The
slacks assume the ``sky130_fd_sc_hd__buf_2`` driver of the constraints at
the pin, so they are what the chip has left for its own reset path.

The bounds follow each release's own arrivals, as the hand-off folder's
boundary files give them.

Agreement with the block
~~~~~~~~~~~~~~~~~~~~~~~~

``make check-handoff`` times each model in a chip top that holds one
instance of it. The top is constrained by the hand-off ``func`` SDC of the
corner without the block's derates and exceptions, which gives every port
the specification's budget as an external delay with the assumed drivers
and loads, and by the boundary constraints. Each corner runs in a session of
its own. The worst setup and hold slack of every data port must agree with
the block's own timing of the hand-off netlist with its SPEF and SDC within
50 ps. A port that either side does not time fails, except ``scan_en`` and
the hold of the resets.

The tolerance covers what a Liberty model approximates: each arc is given
at seven slews and read between them, and each port's net is lumped into a
pin capacitance. The largest setup differences are on the ring inputs, and
the largest hold difference is on the pixel inputs, where the model gives
29.2 ps less slack than the block at ss and is thus pessimistic. The faults
that the check is for are an order of magnitude larger, as above.

On release 1.7's layout (run r36) the check passed at every corner, with
every one of the 284 ports timed on both sides. The worst difference was
+29.3 ps (setup, ring inputs) and -29.2 ps (hold, ``pix_tvalid``) at ss,
+17.4 ps at tt and +10.4 ps at ff. The table gives the worst difference by
group and corner, model less block, in ps; a positive figure means that the
model gives more slack. It is written by ``make handoff-groups``
(scripts/handoff_groups.py) from the check's port tables of run r36.

==================== ======== ======= ======== ======= ======== =======
Ports                ss setup ss hold tt setup tt hold ff setup ff hold
==================== ======== ======= ======== ======= ======== =======
pixel inputs         +15.7    -29.2   +8.0     -12.8   +5.0     -6.8
``pix_tready``       -1.7     +7.2    -0.1     +4.2    -0.2     +4.1
histogram outputs    -8.7     +12.4   -2.0     +5.1    +1.0     +4.9
``hist_tready``      +13.4    +2.0    +7.0     +2.2    +4.4     +2.1
ring inputs          +29.3    +3.7    +17.4    +3.4    +10.4    +3.5
ring outputs         -8.4     +27.3   -3.4     +16.0   -3.0     +9.4
scan 0 to 6, inputs  +16.0    +2.5    +8.4     +2.9    +5.2     +2.5
scan 0 to 6, outputs -4.5     +11.8   +2.1     +4.1    +1.6     +4.6
``scan_in[7]``       +27.7    -0.4    +16.0    +0.9    +9.7     +2.2
``scan_out[7]``      -6.1     +24.8   -5.0     +12.0   -3.2     +6.7
``rst_n``            +12.2    untimed +5.8     untimed +3.8     untimed
``ring_rst_n``       +23.3    untimed +14.1    untimed +7.9     untimed
==================== ======== ======= ======== ======= ======== =======

Only ``func`` was compared, at the drivers and loads that the constraints
assume. The clock ports themselves, the models' minimum period and pulse
width arcs and ``shift`` were not.

Resets
------

Both resets are active low and asynchronous at the pin. Each reaches its
domain through a two-flop synchronizer, and the registers take the
synchronized reset synchronously. A reset acts only on edges of its
domain's clock, so that clock must run while the pin is low. Neither reset
needs the other clock to run.

============================= =============================== ===============================
Figure                        ``rst_n``                       ``ring_rst_n``
============================= =============================== ===============================
domain                        core (``clk``)                  ring node (``ring_clk``)
minimum time low at the pin   4 cycles of ``clk`` (40 ns)     4 cycles of ``ring_clk``
                                                              (160 ns)
ports held idle               ``pix_tready`` and              ``ring_out_valid`` low,
                              ``hist_tvalid`` low             arriving flits dropped
first transfer after release  a pixel beat once both slots    a flit in the first cycle
                              are swept and the first         after the synchronized reset
                              configuration word has arrived  ends
============================= =============================== ===============================

The minimum lengths are those of the Tideway-HOG specification, section
Minimum reset length. The cycle by cycle behaviour at the ports is given in
the Tideway-HOG interface, section Resets.

After a core reset the two slots are swept over their 256 words, so
``pix_tready`` stays low for at least 256 cycles of ``clk`` after the
synchronized reset ends. It also stays
low until a configuration word has crossed from the ring. The core therefore
starts only while ``ring_clk`` runs and the ring node is out of reset.

A reset of one domain alone leaves the other running.

============================= =============================== ===============================
Reset alone                   Pixel and histogram ports       Ring ports
============================= =============================== ===============================
``rst_n``                     Beats and cells in flight are   Flits pass as before. The
                              lost, and ``hist_tvalid`` can   registers keep their values,
                              fall without a handshake. Beats and status reads return the
                              before the next ``pix_tuser``   last word that crossed before
                              are taken and dropped           the reset until the core
                                                              resumes. The frame count
                                                              restarts at 0
``ring_rst_n``                The frame in progress           No flit leaves while the reset
                              completes. The next frame is    lasts, including flits for other
                              taken and dropped, because the  nodes. Afterwards the registers
                              reset values (enable 0) cross   hold their reset values, busy
                              to the core, until software     and the frame count read 0
                              writes the registers again      until a status word arrives,
                                                              and status events in the
                                                              crossing may be lost
============================= =============================== ===============================

Scan
----

Every flop is ``sdfxtp`` with its scan enable on ``scan_en``, and the clock
gates have their test enable on ``scan_en`` too. ``scan_en`` is 0 in
function and 1 in shift. In shift both clock ports carry one tester clock at
25 MHz (40 ns), and each chain shifts from ``scan_in[i]`` to
``scan_out[i]``. No lockup latch is approved, so no chain crosses between
the clocks. The ``ring_clk`` flops form chain 7 alone, and ``ring_clk`` must
carry the tester clock in shift for that chain to move.

================ ============== =============== ================ ==========================
Chain            Clock          Input           Output           Flops (run r36)
================ ============== =============== ================ ==========================
0                ``clk``        ``scan_in[0]``  ``scan_out[0]``  2,605
1                ``clk``        ``scan_in[1]``  ``scan_out[1]``  2,606
2                ``clk``        ``scan_in[2]``  ``scan_out[2]``  2,606
3                ``clk``        ``scan_in[3]``  ``scan_out[3]``  2,605
4                ``clk``        ``scan_in[4]``  ``scan_out[4]``  2,606
5                ``clk``        ``scan_in[5]``  ``scan_out[5]``  2,606
6                ``clk``        ``scan_in[6]``  ``scan_out[6]``  2,606
7                ``ring_clk``   ``scan_in[7]``  ``scan_out[7]``  123
================ ============== =============== ================ ==========================

The lengths are the placement's chain report of run r36, and the
project's scan shift simulation of that run shifts a pattern through every
chain of the final netlist. The spare flops are on no chain. Every chain ends on a flop that the reset sets, so no scan
output is unknown after a reset.

In shift the data ports have half the tester cycle on each side, and the
scan ports of all eight chains are timed against ``clk``. The constraints
take both clock pins to see the tester's edge at the same time. How much
skew between the two pins the shift tolerates was not measured. Only
function and shift are constrained, and no capture mode has been timed.
``scan_en`` reaches the scan flops and clock gates through a buffer tree
whose delay is not constrained, so the tester must let it settle before the
next clock edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid is described
in the Tideway-HOG specification, section Power. The met5 straps of that
grid are the block's supply pins. They run horizontally over the whole
block, macros included, and ``VSS`` and ``VDD`` alternate 13.6 um apart with
``VSS`` lowest and ``VDD`` highest. Their count, width, pitch and first and last
positions are given in the supply table of the section Tideway-HOG pin
positions.

The chip's met5 straps must land on these straps, at the same positions and
on the same net. met5 is the top routing layer, so the straps can be fed
only through met5, from their ends or through wider met5 that the chip draws
over them, which the abstract allows because it obstructs nothing on met5.
The straps run from 4.14 um inside the west edge to 4.39 um inside the east
edge, so a chip strap that feeds one from its end must reach into the
outline to meet it.

=========================================== ============ ============ ============
Figure (run r41, commit 8896aad)            ss 100 C     tt 25 C      ff -40 C
=========================================== ============ ============ ============
supply (V)                                  1.60         1.80         1.95
power over the workload (mW)                not measured 218.3        not measured
of which SRAM macros (mW)                   not measured 100.9        not measured
of which clock network (mW)                 not measured 30.5         not measured
of which leakage (mW)                       not measured 0.13         not measured
of which the spares' leakage (nW, run r36)  not measured 7.3          not measured
supply current (mA)                         not measured 121.3        not measured
=========================================== ============ ============ ============

The power was measured by the sign-off command at tt only, on the testbench's
workload (frames of one size back to back at one beat per cycle) in mode
``func``. The current at tt is computed from that power at 1.8 V. The
activity comes from a simulation without cell delays, so glitch power is
left out. The macro power takes the macros' typical Liberty views plus the
5 mW per macro that the block's sign-off limits add for IR analysis, and is
an estimate. Release 1.1 drew 241.1 mW; the power recovery of release 1.2
is described in the Tideway-HOG specification, section Power.

The static IR drop limit is 3% per rail (54 mV), shared between the block and
the chip, whose drops add.

========== ================ ================ ==================================== ================
Rail       Block drop (mV)  Block drop (%)   Worst place (um)                     Left to the chip
========== ================ ================ ==================================== ================
``VDD``    0.741            0.041            ``u_slot_a.u_bank0.u_sram.u_macro``  53.3 mV (2.959%)
                                             (330.1, 1023.7)
``VSS``    0.794            0.044            ``u_linebuf.u_lb1.u_macro``          53.2 mV (2.956%)
                                             (2331.6, 1014.2)
========== ================ ================ ==================================== ================

These are run r41's figures, equal to run r36's, static, at tt and the workload's power. The
analysis held the met5 straps ideal over their whole length, so the block's
drop runs from the met5 straps down to the cells and macros, and the drop
along the straps belongs to the chip's share. That drop has not been
analysed. As an estimate, a strap is 4,452 um long, or 2,783 squares of the
kit's nominal 0.0285 ohm per square, which gives 79 ohm. At 121.3 mA spread
evenly over the 46 ``VDD`` straps (2.6 mA each), a strap fed at both ends
drops about 26 mV at its middle, and one fed at a single end about 104 mV.
Straps fed only at their ends would therefore take more than half of the
chip's share.

Cell list
---------

The chip qualifies on part of sky130_fd_sc_hd only. ``restrict_cells.py``
derives the approved views from an installed sky130A kit by removal only, so
the kit's decks, layouts and models apply unchanged. It needs Python 3.8
or later and is run with the kit's root and an output folder.

::

    python3 restrict_cells.py --pdk-root $PDK_ROOT --out views

It reads the kit's sky130_fd_sc_hd Liberty at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95 and its cell LEF, and writes into the output folder:

* the three Liberty files under the kit's names, less the excluded cells
* ``sky130_fd_sc_hd_restricted.lef``, the kit's LEF less the excluded macros
  and less the gate area that the diode's pin states
* ``approved_cells.txt``, one cell a line
* ``excluded_cells.txt``, each excluded cell with the reasons for it

A cell is removed when any of the rules below applies. On the installed kit
the script keeps 278 cells and removes 159, each counted here under the
first rule that removes it.

============== =============================================================
Cells removed  Rule
============== =============================================================
34             lpflow cells
3              four-input muxes (``mux4``)
82             five or more inputs
8              drive strength above 8, judged only on cells with an output
               because the number of a decap or fill cell is its width
17             latches
3              clock gates without a test enable (``dlclkp``)
12             delay cells other than ``dlygate4sd1_1`` and ``dlygate4sd2_1``
============== =============================================================

The kit's LEF gives the pin of ``diode_2`` an ``ANTENNAGATEAREA`` equal to
its diffusion area (0.4347 um2), though the cell draws no gate. An antenna
check that reads it counts the diode as gate area as well, so a net that a
diode protects passes with a ratio about a third of the one in the GDS
for a small gate. The script removes that line, so every antenna check
(the router's, OpenROAD's and the sign-off command's) counts the diode as
diffusion alone.

The only latch kept is the clock gate with a test enable (``sdlclkp``).
``dlclkp`` is removed as well, because the registers behind it would stop
shifting whenever its functional enable is low. The script stops with an
error when a cell is judged differently at two corners, when the corners
hold different cells, when the LEF finds a reason that Liberty does not, when
a Liberty cell has no LEF macro, or when an output is anything but the kit's
file less the excluded cells. Both hand-off netlists hold only approved
cells and the SRAMs.

SRAM estimates
--------------

The SRAM macros have Liberty views at the typical corner only. The following
rest on them and are estimates:

* the timing of the paths into and out of the macros at ss and ff, where the
  constraints derate the typical delays by 10% each way
* the macro delays at the clock pins, whose slew (0.110 to 0.120 ns at ss
  on run r36's layout) lies far above the 0.04 ns to which the views are
  characterized
* the setup and hold of the address and mask pins, whose slew is held to
  the design's limit of 0.75 ns instead of the macro's 0.04 ns, because their
  tables are flat across the characterized range
* the macro power, the total power and the supply current in Power, and the
  IR drop computed from them

No port path passes through a macro, so the port budgets, the insertion
delays and the hand-off timing models do not rest on these views.

Open items
----------

* Power and supply current were measured at tt only. Neither has been
  measured at ss or ff.
* The drop along the met5 straps has not been analysed, and the estimate in
  Power assumes evenly spread current.
* No timing model covers ``shift``. Chip timing in ``shift`` needs the
  hand-off netlist with its SPEF and ``shift`` SDC.
* The boundary constraints were checked only in a chip top with the drivers
  and loads that the constraints assume.
* The skew that the shift tolerates between the two clock pins was not
  measured, and no capture mode was timed.
* ``LANES`` = 2 is not implemented. The block is delivered at four lanes.

.. include:: integration_pins.rst
