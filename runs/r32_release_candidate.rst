r32 Release 1.6 candidate
=========================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
5b41809, the candidate of release 1.6. It rebuilt release 1.5's design to
GDS and ECO 2 on top of it, and the sign-off command ended in **SIGNOFF
PASS** for both configurations: tideway_hog, release 1.5's layout, with 28
checks passed, and tideway_hog_eco2, ring node revision 2, with 29 passed,
the frozen check among them. It wrote the ECO's figures to
runs/signoff.csv and the base's again unchanged. Every project check passed
on both configurations, and so did the hand-off views and their checks.
The run took 102 minutes. runs/r32_signoff.txt and r32_paths.txt hold
the ECO configuration's sign-off excerpts, runs/r32_base_signoff.txt the
base's, runs/r32_eco2.txt the ECO stage's report and runs/r32_mutants.txt
the mutant draws on the patched copy.

Release 1.5's final DEF came out with sha256 05e4e630...f130ee, the same as
the build on which the ECO stage was written and tried, and the base
configuration's figures equal those that run r30 recorded. Run r31 recorded
no hash of its DEF.

The change
----------

The ECO stage (eco/ring_revision2.tcl) found every tap by query, used eleven
spares, nine from island ``ring_02`` and two from ``slot_a_06``, and left
every input that its forms do not need on the tie net::

   eco2: tap control write, active low: _036803_, the select of _070828_ (mux2i_1)
   eco2: address literal not net2184: the net is not port ring_in_data[16]
   eco2: tap data bit 1: net18322 (inv_8), which is port ring_in_data[1]; ring reset, inverted: net5126 (clkinv_4)
   eco2: geometry load: or2 spare_ring_02_or2_0 gates _001536_ with the lock for 2 pins
   eco2: revision: _038486_ B1 from _001472_ to spare_slot_a_06_lo, 91.1 um away
   eco2: chain 7: spare_ring_02_flop_0 between u_ring.u_config_sender.held\[16\]$_DFFE_PP_ and u_ring.u_config_sender.held\[12\]$_DFFE_PP_ (position 2), 123 flops
   eco2: routing: 27 nets routed again, 0 router violations
   eco2: base layers: 442189 instances with the masters, places and orientations of release 1.5

It found no antenna violation, no slew or capacitance miss at ss and no
hold miss below 0.03 ns on the ends it reaches. The 27 nets grew from 2,714
to 4,322 um of wire, and the layout's wire length from 4,339,480 to
4,341,085 um. The lock register takes ``clknet_leaf_0_ring_clk`` and sits
in chain 7 as flop 3 of 123. runs/ring_node_eco2.png shows the ring node's
area with the used spares in red and the changed nets' wires in orange.

Metal only
----------

Sign-off's frozen check on the ECO's final DEF against release 1.5's kept
base layers, placement, ports, pins, pin order, outline and clock tree, with
Lock's clock pin the one allowed change::

   PASS  frozen       8 of 8 items passed, 439 s
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

Sign-off counts 28 rerouted nets where the stage routed 27, so the router
moved one neighbour. The XOR of both GDS by layer (``make gds-layers``)::

   placements of cells and macros: 442189 in the base, 442189 in the changed layout, 0 only in the base, 0 only in the changed layout
   layers that differ: mcon (67/44), met1 (68/20), via (68/44), met2 (69/20), via2 (69/44), met3 (70/20), via3 (70/44), met4 (71/20)
   gds layers: PASS (only allowed layers differ, every placement and cell layout is the same)

and ``make gds-layers-fault`` saw it fail on added poly and li1 shapes and on
a moved cell. No diode was added, and DRC and LVS are clean.

Function
--------

The patched testbench passed every run on the patched RTL (sign-off's bench
check, 16 of 16) and on the ECO's netlist (gatesim, 24 of 24), and ``make
eco2-bench-on-base`` saw every run fail on release 1.5's RTL. Sign-off's
equiv and rtl checks passed against the patched RTL, and so did the
project's proofs (``make eco2-equiv``) with Lock paired to the synthesized
register by the stage's own pairing file, while ``make eco2-equiv-fault``
failed with the geometry registers among the points that differ. Sign-off's
default mutant draw on the patched copy caught 30 of 30 and 20 of 20 in
control. Seeds 1 to 6 drew four mutants in the new lines, all caught, and a
survivor of seed 2 in the status write decode got a test in the patch
(runs/r32_mutants.txt).

Against release 1.5
-------------------

=================================== ======================== ========================
Figure                              release 1.5              release 1.6 (r32)
=================================== ======================== ========================
setup WNS, func ss / tt / ff        +0.219 / +1.938 /        +0.219 / +1.938 /
                                    +2.579 ns                +2.579 ns
setup WNS, shift ss / tt / ff       +7.286 / +8.520 /        +7.286 / +8.520 /
                                    +9.081 ns                +9.081 ns
hold WNS, func and shift ss / tt /  +0.208 / +0.064 /        +0.208 / +0.064 /
ff                                  +0.030 ns                +0.030 ns
ring_clk setup, every register,     +7.286 / +8.519 /        +7.286 / +8.519 /
func ss / tt / ff (stage)           +9.089 ns                +9.089 ns
ring_clk hold, every register,      +0.758 / +0.335 /        +0.758 / +0.335 /
func ss / tt / ff (stage)           +0.184 ns                +0.184 ns
ring_clk hold, every register,      +0.683 / +0.131 ns       +0.681 / +0.130 ns
shift ss / ff (stage)
ring_clk paths through the new      \-                       setup +11.194 ns at ss,
wires                                                        hold +0.259 ns at ff
clk mean arrival ss / tt / ff       6.265 / 3.446 / 2.213 ns 6.265 / 3.446 / 2.213 ns
ring_clk mean arrival ss / tt / ff  5.802 / 3.205 / 2.082 ns 5.807 / 3.207 / 2.083 ns
ring_clk skew at ss                 0.009 ns                 0.010 ns
clk skew at ss (open)               1.122 ns                 1.122 ns
power at tt                         220.306 mW               220.311 mW
clock network power at tt (open)    31.98 mW                 31.98 mW
scan chains                         7 of 2,605 or 2,606,     the same, chain 7 of 123
                                    chain 7 of 122
timed endpoints                     75,172                   75,176
spare cells                         1,794 in 138 islands,    1,783 unused, 14,576 um2
                                    14,677 um2 (1.63%)       (1.62%), 11 used as logic
spare reach, worst by type          174.2 to 189.1 um        inv 207.4, and2 202.9,
                                                             or2 263.5, a21o 260.3,
                                                             flop 205.5 um; the other
                                                             five 174.2 to 199.8 um
static IR drop VDD / VSS            0.041% / 0.044%          0.041% / 0.044%
pins against the contract           the same outline, 288    the same
                                    pins and 378 shapes
=================================== ======================== ========================

The release 1.5 column gives this run's base configuration, which rebuilt
release 1.5's layout, and every figure in it that run r30's record gives
(setup and hold at each corner in func, setup at ss in shift, the mean
arrivals, the skews, power, chains, spares, IR and pins) is run r30's. The
arrivals are the clock check's means over the registers. The ``ring_clk`` rows come from the ECO stage's timing of
every ``ring_clk`` register on release 1.5's extraction and on the ECO's.
The clk figures moved by less than 0.001 ns, within the release's 0.02 ns,
and the power by 0.005 mW, within its 1%. The ring node's mean arrival grew
by 5 ps at ss, because Lock adds a sink and 13 um of wire to its leaf.

The spare report on the ECO's DEF (``make eco2-spare-report``) counts the
eleven used spares as logic, lists the mux2's A1, the o21a's A2 and the
``a21oi``'s B1 as logic inputs on a tie net, and holds the five distances
over 200 um open through their tb/pending rows::

   OPEN distance or2: worst 263.5 um, 95th percentile 147.2 um, limit 200 um, listed as spare-distance-or2
   OPEN distance a21o: worst 260.3 um, 95th percentile 147.4 um, limit 200 um, listed as spare-distance-a21o
   spare report: PASS, 5 open

Not run: power, current and IR at ss and ff, mode shift in the timing
models, and a gate-level simulation of the core side with both resets
together (the review's case 2 rests on Lock's cone and on the testbench).
