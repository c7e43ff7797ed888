r30 Release 1.5 candidate
=========================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
a005d89, with the ECO stage's port register mend (run r29). The sign-off
command ended in **SIGNOFF PASS** (29 checks passed; frozen, rebuilt,
levels, faults and record not applicable) and wrote its figures to
runs/signoff.csv. Every project check passed: the cell list, the floorplan
check, the clock check (51 passed, 0 failed, 3 open), the scan shift and
four-state simulations, the equivalence proofs and their three fault cases,
the spare report and its fault case, the power check and breakdown with
their fault cases, and ``make handoff``, ``make check-handoff``, ``make check-handoff-fault``, ``make check-pins`` and ``make check-pins-fault``. The run took 79 minutes.
runs/r30_signoff.txt and r30_paths.txt hold the excerpts.

The ECO stage found five leaves of the pixel input's skid registers later
than 0.35 ns at ss and took each a level up::

   eco: port register u_pix_in.spare_data\[31\]$_DFFE_PP_ +0.469 ns from the mean at ss, leaf clknet_leaf_620_clk taken a level up
   eco: 320 port registers, 5 late leaves and 0 early registers, 5 mended

after which the clock check read ``PASS port_registers clk ss: +0.333 ns at
u_pix_in.head_data[0]$_DFFE_PP_/CLK (within 0.40 ns)``. The sign-off
figures are those of run r29 to the last digit: the five leaves moved by
less than the registers' worst paths cared.

Against release 1.4
-------------------

=================================== ======================== ========================
Figure                              release 1.4 (r26, r27)   release 1.5 (r30)
=================================== ======================== ========================
setup WNS, func ss / tt / ff        +0.292 / +2.146 /        +0.219 / +1.938 /
                                    +2.737 ns                +2.579 ns
setup WNS, shift ss                 +7.462 ns                +7.286 ns
hold WNS, func ss / tt / ff         +0.249 / +0.138 /        +0.208 / +0.064 /
                                    +0.065 ns                +0.030 ns
clk mean arrival ss / tt / ff       6.054 / 3.315 / 2.141 ns 6.265 / 3.446 / 2.213 ns
ring_clk mean arrival ss            5.768 ns                 5.802 ns
clk skew at ss (open)               1.060 ns                 1.122 ns
clk buffers and inverters           2,248                    2,331
sink slew at ss                     0.204 ns                 0.204 ns
SRAM clock pins from the mean, ss   -0.265 to +0.240 ns      -0.299 to +0.265 ns
worst port register from the mean   -0.377 ns                +0.333 ns
power at tt                         220.49 mW                220.31 mW
clock network power at tt (open)    32.6 mW                  32.0 mW
utilization (sign-off)              60.80%                   60.99%
cell area without the spares        \-                       0.885 mm2
spare cells                         none                     1,794 in 138 islands,
                                                             14,677 um2
synthesized cells                   52,480                   52,480
scan chains                         7 of 2,605 or 2,606,     the same
                                    chain 7 of 122
static IR drop VDD / VSS            0.041% / 0.044%          0.041% / 0.044%
pins against the contract           (the contract's source)  the same outline, 288 pins and 378 shapes
=================================== ======================== ========================

Setup at ss lost 0.073 ns, more than 0.05 ns, on the path that was already
the worst in release 1.4: the crossbar's ``u_xbar.group_merge`` select into
an ``issue_delta`` register (``issue_delta[1][1][13]`` then,
``issue_delta[1][1][11]`` now). Its data path grew from 8.156 to 8.474 ns
on the new placement of the select's buffer tree, which drives every issue
delta register of the crossbar. The clock took back 0.053 ns (the capture
register now arrives 0.854 ns before the launch register rather than
0.907) and the capture flop's setup time 0.147 ns. Hold at ff lost
0.035 ns, within 0.05 ns, on a lane's CORDIC register pair
(``u_lane0.cordic_x[103]`` to ``cordic_x[116]``), which the flow's hold
repair left at +0.030 ns.

Spare report
------------

On the final DEF (``make spare-report``)::

   spare area 14,676.6 um2, 1.63% of 899,486.4 um2 of standard cells
   PASS distance inv: worst 179.7 um, 95th percentile 140.9 um, limit 200 um
   PASS distance flop: worst 189.1 um, 95th percentile 142.8 um, limit 200 um
   spare flops to the nearest register: worst 417.9 um, 95th percentile 277.8 um, 35 of 138 beyond 100 um
   spare report: PASS

Every type's worst distance lies between 174.2 and 189.1 um, and its 95th
percentile between 139.6 and 142.8 um. The islands per region are pix_in 7,
linebuf 8, lane0 to lane3 2 each, xbar 23, slot_a 32, slot_b 31, readout 26
and ring 3. The spare cells leak 7.3 nW at tt (sign-off's instance power),
and draw no other power. ``make spare-report-fault`` failed the layout
without the readout's 26 islands on its region and on every type's
distance, as it should. runs/layout_spares.png shows the islands, and
runs/spare_distance.png the distance from each point of the rows to the
nearest island.

The pin contract's check compared the hand-off abstract with the
contract's::

   PASS outline: 4459.69 x 1274.2 um in both
   PASS pins: the same 288 pins
   PASS shapes: every pin keeps its direction, layers and 378 shapes in all

and failed on the contract with ``pix_tvalid`` moved a track (``FAIL shapes:
1 pins differ in direction, layer or shape (pix_tvalid)``).

Not run: sign-off's frozen check, which cannot take the pin contract as its
start (run r28); power, current and IR at ss and ff.
