# Tideway-HOG

Tideway-HOG computes histograms of oriented gradients over a luma stream for
the object classifier of a camera SoC. It takes four 8-bit pixels a beat on
an AXI4-Stream port at 100 MHz (400 Mpixel/s, a 1080p stream at 120 frame/s)
and returns one 144-bit beat of nine 16-bit orientation bins for every 8x8
cell, with trilinear interpolation over bins and cells. A configuration ring
on its own 25 MHz clock sets the frame geometry and the enable and reads the
status. The block is one flat level in sky130A's sky130_fd_sc_hd, restricted
to the approved cell list, with twelve OpenRAM macros.

![Routed layout: slot A banks and the line buffers in the north row, slot B banks in the south row, lanes, crossbar and readout in the band and the south gap](runs/layout.png)

The picture is the routed design of run r13 (commit b3cf12e), the layout
that run r14 rebuilt for release 1.0, without the power grid. The clock nets
alone are in runs/clock_tree.png.

## Release 1.0

Release 1.0 is commit 54d5a5e. `make signoff` on a clean checkout of it
(run r14, 48 minutes) rebuilt the design from its sources to GDS and ended
with **SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults
not applicable), with runs/signoff.csv compared against the figures that run
r13 recorded on the release candidate (commit b3cf12e): 17 of 17 figures
came out again. Every project check passed in the same run: the cell list on every checkpoint, the
floorplan, the clock check, the scan shift, the four-state simulation, the
equivalence proof, and `make handoff` with `make check-handoff`. Only
records and documents changed after the release commit.

The hand-off is built by `make handoff` into build/handoff/ and described in
the integration notes (doc/integration.rst):

| File | Contents |
|---|---|
| tideway_hog.gds | layout with the cell and SRAM layouts merged |
| tideway_hog.v | netlist without physical-only cells |
| tideway_hog_power.v | netlist with every supply pin connected, for chip LVS |
| tideway_hog.lef | abstract: outline, signal pins, met5 supply pins, met1 to met4 obstructions |
| tideway_hog_CORNER.lib | timing models at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in mode func |
| tideway_hog_CORNER.spef | parasitics at each corner, extracted as sign-off extracts them |
| tideway_hog_MODE_CORNER.sdc | constraints for func and shift, with the mean clock arrival written as a figure |
| restrict_cells.py, README.rst | the cell-list script and a note on running it against an installed kit |

## Status

Release 1.0 is **signed off**. The list of open items (tb/pending) is empty.
Figures come from run r13 on a clean checkout of commit b3cf12e, whose
layout run r14 rebuilt from the release commit with the same sign-off
figures; the records are in runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.233 ns, TNS 0, routed and extracted (+2.157 tt, +2.780 ff) | r13, b3cf12e | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.216 ns ss, +0.104 tt, +0.067 ff | r13, b3cf12e | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r13, b3cf12e | met |
| modes func and shift | both timed at all three corners; shift setup +7.581 ns, hold as func | r13, b3cf12e | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,602 or 2,603 clk flops and one of 106 ring_clk flops; a pattern shifted through each chain of the routed netlist | r13, b3cf12e | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.22 ns of it (at most 0.5) | r13, b3cf12e | met |
| clock insertion delay given to integration | clk 6.14 ns at ss, 3.37 at tt, 2.17 at ff; ring_clk 6.44, 3.54, 2.29 | r13, b3cf12e | given |
| clock structure targets (specification, section Clock distribution) | skew 1.13 ns ss (at most 1.2), SRAM clock pins -0.36 to +0.27 ns from the mean, 12 to 17 levels, 3,585 buffers, sink slew 0.121 ns at tt (at most 0.13) | r13, b3cf12e | met (clock check) |
| slew, capacitance and fanout limits | none over at any corner or mode; clock slew at registers 120.7 ps at tt (at most 150) | r13, b3cf12e | met |
| flow timing against sign-off | WNS within 0.003 ns of sign-off's at every corner and mode | r12, r13 | met |
| decoupling 1.1 nF before detailed routing | 27,671 decap cells, 1.1 nF | r13, b3cf12e | met |
| static IR drop 3% per rail | 0.051%, static, with the supplies held ideal at the block's met5 pin shapes | r13, b3cf12e | met |
| power | 241 mW at tt over the workload (macros 110 mW, clock 36 mW), against the plan's first estimate of 150 mW | r13, b3cf12e | power check passes; over the estimate |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints, nor in the hand-off netlists | r13, b3cf12e | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r13, b3cf12e | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's proof RTL to synthesized to routed with the equivalence checker (tools/) | r13, b3cf12e | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r13, b3cf12e | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,685,557 um2, aspect 3.500 | r13, b3cf12e | met |
| starting utilization 55% | 55.1% at the floorplan, 60.6% routed | r13, b3cf12e | met |
| cells within 106,000 at LANES 2 to 4 | 52,993 synthesized at LANES = 4 | r13, b3cf12e | met |
| coverage 90% of lines and branches | 100% of lines, 99.4% of branches | r13, b3cf12e | met |
| testbench on the RTL and the routed netlist | every run passes (bench, gatesim) | r13, b3cf12e | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r13, b3cf12e | met |
| hand-off views | make handoff and make check-handoff pass; the views timed alone give sign-off's WNS to 0.0 ps | r13, b3cf12e | met |

Closed: the specification, interface manual, review table and integration
notes; the two protocol models (`make model`); the bit-exact reference
model; the whole RTL at full size, frozen at commit 9584516; the testbench
(twelve runs) and the lane bench; the cell-list script and its checker; the
constraints for both modes; the flow from synthesis through floorplan,
scan, placement, clock trees, routing, the ECO stage, fill and GDS; the
clock check, the scan shift and four-state simulations; the hand-off views
and their check; `make signoff` from a clean checkout (runs r13 and r14).

Open: LANES = 2 is not implemented (the top stops at elaboration for any
value but 4). The plan's clock trunk was tried and not kept (run r11): the
tree builder's trees under the trunk's taps cost more insertion, skew and
hold cells than its own tree from the pin, which the block keeps.

Known weaknesses, listed and left alone:

* The clock skew among the clk registers is 1.13 ns at ss, most of it
  between the readout's gated entries and the lanes. Hold is repaired and
  met at every corner, but the skew is the tree builder's, not a designed
  figure.
* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs in the layout netlist as no answer (exit 2) rather than a
  difference; the check fails either way (`make equiv-fault`).
* sign-off's rtl check rests 56 of 56,416 compare points on random
  simulation rather than a proof; the project's own proof covers them
  through the synthesized netlist.
* The hand-off timing models leave out exceptions with -to or -through
  points, so they may be tight on the reset and crossing paths.
* In shift, the ports of chain 7 are timed against clk, whose mean arrival
  lies 0.21 ns from ring_clk's at ss.
* The SRAM timing and power rest on the macros' typical-only views, and the
  macro delays at their clock pins are extrapolated beyond the views'
  characterized slew.
* Power, current and IR drop were measured at tt only.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, hand-off views, clocks, resets, scan, power, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r13) and the layout and clock pictures |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, about 36 minutes): the function checks, coverage and mutants, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout checks on the routed design, the scan shift and four-state simulations, the equivalence proof of the routed netlist, the clock check, the hand-off views and their check, each of the project's own checks also seen to fail on a bad input |
| `make signoff` | rebuilds the design to GDS, runs the project's own checks (cell list on every checkpoint, floorplan, clock check, scan shift, four-state simulation, equivalence), `signoff run signoff/tideway_hog.toml` with every check, both modes and all three corners, and then `make handoff` and `make check-handoff`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv (about an hour) |
| `make handoff`, `make check-handoff` | the hand-off views in build/handoff/ and their check against the last sign-off run |
| `make bench` | every run of the top-level testbench in Verilator |
| `make lane-bench` | the lane unit bench |
| `make model` | the two Murphi protocol models (outside CI) |
| `make views` | the restricted Liberty and LEF views of the approved cell list |
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow's stages through placement, each writing its checkpoint under build/ |
| `make cts`, `make global_route`, `make route`, `make eco`, `make finish`, `make gds` | the clock trees and hold repair, global and detailed routing with decaps and the routed repair, the ECO stage, fill and the final views, the GDS and the layout picture |
| `make check-cells`, `make check-floorplan`, `make check-clocks`, `make scan-shift`, `make xcheck`, `make equiv` | the project's own checks on the last checkpoint |
| `make clock-image`, `make pin-table` | the clock picture and the integration notes' pin table |

`make all` builds the GDS. Every result is rebuilt from the committed
files; build/ holds nothing that is committed.
