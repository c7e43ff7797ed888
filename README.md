# Tideway-HOG

Tideway-HOG computes histograms of oriented gradients over a luma stream for
the object classifier of a camera SoC. It takes four 8-bit pixels a beat on
an AXI4-Stream port at 100 MHz (400 Mpixel/s, a 1080p stream at 120 frame/s)
and returns one 144-bit beat of nine 16-bit orientation bins for every 8x8
cell, with trilinear interpolation over bins and cells. A configuration ring
on its own 25 MHz clock sets the frame geometry and the enable and reads the
status. The block is one flat level in sky130A's sky130_fd_sc_hd, restricted
to the approved cell list, with twelve OpenRAM macros.

![Routed layout of release 1.5 with its 138 spare islands marked: slot A banks and the line buffers in the north row, slot B banks in the south row, lanes, crossbar and readout in the band and the south gap](runs/layout_spares.png)

The picture is the routed design of run r30 (commit a005d89), the
candidate of release 1.5, whose cells release 1.6 keeps in place, without
the power grid, with every spare island marked. runs/spare_distance.png maps the distance from each point of the
standard-cell rows to the nearest island.

## Release 1.6

Release 1.6 is release 1.5's layout with one functional change made in
metal alone: ring node revision 2, the geometry lock. Control bit 1 is set
by a write of 1 and cleared only by the ring reset, and while it is 1 a
geometry write is ignored and sets the geometry error (doc/interface.rst).
Eleven spare cells that release 1.5 already places build it, and only met1
to met4 and their vias change. No cell is added, removed, resized or moved,
the fill stays, and the pins, outline and LEF are release 1.5's. rtl/ and
tb/ stay release 1.5's: the change is two patches in eco/, one to the ring
node and one to the testbench, which make applies to copies under
build/eco2/.

![Ring node area of release 1.6: the eleven used spares in red, the new and rerouted wires in orange, the ring_clk registers in dark blue, unused spares in green](runs/ring_node_eco2.png)

The picture is the ECO's ring node area from run r32 (commit 5b41809).

`make eco2-gds` rebuilds release 1.5's database and then runs the ECO stage
(eco/ring_revision2.tcl) on it, and `make eco2-handoff` writes release
1.6's views into build/eco2/handoff/. Release 1.5 (commit 1c9cbc7) is the
previous release, and `make gds` and `make handoff` build it from its own
commit or from this one. The release notes (doc/releases.rst) give every
release with its changes, commit, runs, figures and build.

## Status

Release 1.6 is **signed off** by run r32 on a clean checkout of the
candidate 5b41809: the sign-off command ended in SIGNOFF PASS for both
configurations, tideway_hog (release 1.5's layout, rebuilt) and
tideway_hog_eco2 (release 1.6), with every project check, the hand-off
views and their checks passing. Its figures are in runs/signoff.csv, and
the release commit 6c131e7 records them. Run r33, `make signoff` on a
clean checkout of the release commit, rebuilt both layouts byte for byte
and ended in SIGNOFF PASS for both configurations with the records
compared (17 of 17 figures each), every project check, the hand-off views
and their checks passing. The figures below come from run r32;
runs/r32_release_candidate.rst compares them with release 1.5's.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| sign-off of both configurations | SIGNOFF PASS for tideway_hog (release 1.5's layout) and tideway_hog_eco2, every project check passing | r32, 5b41809 | met |
| metal-only change | frozen check: base layers, placement, ports, pins, pin order, outline and clock tree kept (Lock's clock pin the one allowed change); 0 cells added, removed, resized or moved; 28 nets rerouted | r32, 5b41809 | met |
| masks | GDS layers that differ from release 1.5's: mcon, met1, via, met2, via2, met3, via3, met4 (make gds-layers) | r32, 5b41809 | met |
| function of revision 2 | the patched testbench passes on the patched RTL and on the ECO's netlist (bench, gatesim) and fails on release 1.5's RTL in every run; sign-off's equiv and rtl checks and the project's proofs pass against the patched RTL | r32, 5b41809 | met |
| core clock 100 MHz at ss, setup uncertainty 0.3 ns | setup WNS +0.219 ns at ss, +1.938 tt, +2.579 ff, as release 1.5 | r32, 5b41809 | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.208 ns ss, +0.064 tt, +0.030 ff, as release 1.5 | r32, 5b41809 | met |
| ring_clk paths through the new wires | worst setup +11.194 ns at ss, hold +0.259 ns at ff on the reached ends; every ring_clk end at ff +0.184 ns before and after | r32, 5b41809 | met |
| modes func and shift | both timed at all three corners; shift setup +7.286 ns | r32, 5b41809 | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and chain 7 of 123 ring_clk flops with the lock register; a pattern shifted through every chain of the ECO's netlist | r32, 5b41809 | met |
| clock insertion delay within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.27 ns at ss, 3.45 tt, 2.21 ff; ring_clk 5.81, 3.21, 2.08 | r32, 5b41809 | met |
| power at tt within 1% of release 1.5's 220.31 mW | 220.311 mW against 220.306 for release 1.5's layout in the same run; clock network 31.98 | r32, 5b41809 | met |
| SRAM clock pins within +-0.4, +-0.25 and +-0.15 ns of the registers' mean | -0.299 to +0.265, -0.169 to +0.117 and -0.107 to +0.058 ns | r32, 5b41809 | met (clock check) |
| sink slew at most 0.21, 0.13 and 0.10 ns; at most 2,400 clock buffers | 0.204, 0.123 and 0.091 ns; 2,331 buffers on clk | r32, 5b41809 | met (clock check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 tt, 0.21 ff | 1.122, 0.582 and 0.348 ns | r32, 5b41809 | **open** |
| clock power at most 30 mW at tt | 31.98 mW | r32, 5b41809 | **open** |
| the aim of 2,000 clock buffers on clk (no check holds it) | 2,331 | r32, 5b41809 | **open** |
| spare cells: 1% to 2% of the standard-cell area, each type within 200 um of any logic cell | 1.62% unused after the change; buf, nand2, and3, o21a and mux2 within 200 um, inv 207.4, and2 202.9, or2 263.5, a21o 260.3 and flop 205.5 um (make eco2-spare-report) | r32, 5b41809 | **open** for five types |
| pins and outline | the ECO's abstract against the pin contract: the same outline, 288 pins and 378 shapes (make eco2-check-pins) | r32, 5b41809 | met |
| slew, capacitance and fanout limits; IR drop 3% per rail | none over at any corner or mode; static IR drop 0.041% VDD, 0.044% VSS | r32, 5b41809 | met |
| routing, antennas, DRC, LVS | 0 router violations, no antenna violation and no diode added, DRC clean, LVS clean | r32, 5b41809 | met |
| no instance outside the approved cell list | none in the ECO's synthesis and final DEF | r32, 5b41809 | met |
| throughput 1,000 beats per 1,000 cycles; coverage 90% | 1,000; 99.8% of lines, 99.1% of branches | r32, 5b41809 | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30 and 20 of 20 (the default draw); seeds 1 to 6 on the patched copy: 27 to 29 of 30 and 15 to 19 of 20, every mutant in the new lines caught | r32, 5b41809 | met |
| cells within 106,000 at LANES = 4 | 52,363 synthesized from the patched RTL (sign-off's count) | r32, 5b41809 | met |
| LANES = 2 accepted | not implemented, the top stops at elaboration for any value but 4 | RTL of 5b41809 | **open** |
| hand-off views | make eco2-handoff, make eco2-check-handoff and make eco2-check-pins pass, and release 1.5's views and checks too | r32, 5b41809 | met |
| CI within 30 minutes in a dry run with an empty HOME on a clean checkout of the release commit | 54 of 54 steps passed in 26 min 24 s, beside the release run r33 | 6c131e7 | met |

These items are open:

* Skew among the clk registers: 1.122 ns at ss against 0.6. The tree
  builder's leaves spread by about 0.45 ns more once routed than on the
  tree stage's estimate (run r22), and three attempts in releases 1.2 and
  1.3 did not close it.
* Clock power: 32.0 mW at tt against the aim of 30, and 2,331 clock
  buffers against the aim of 2,000. The readout's gated leaves switch in
  0.18% of cycles, so the always-clocked tree sets the power (run r22).
* Spare reach after the change: five types (inv, and2, or2, a21o, flop)
  reach 202.9 to 263.5 um from the ring node's farthest logic cells, and no
  a21o or or2 spare is left within 200 um of the ring node.
* LANES = 2 is not implemented, because the top stops at elaboration for
  any value but 4.
* Sign-off's mutant draws on the patched copy left survivors in older
  logic that no test has been added for (runs/r32_mutants.txt).

The skew, the clock power and the spare distances stand in tb/pending with
their figures and causes, and the clock check, `make check-power` and the
ECO's spare report hold them open.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: what release 1.6 changes in each view and which mask layers differ, outline and pins, the hand-off views, clocks, resets, scan, power, the spare islands, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/releases.rst | the release notes: each release's changes, commit, runs, figures and build |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (release 1.5's rows recorded by run r30, the ECO's by run r32) and the layout, spare, clock and ring node pictures |
| constraints/pins.def | the pin contract: outline, rows and pins agreed with chip integration, generated from release 1.4's final DEF |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, 26 min 24 s in a dry run on a clean checkout of the release commit 6c131e7 with an empty HOME, beside a `make signoff`): the function checks, coverage and mutants, the patched sources of ECO 2 with their sign-off function checks and the patched testbench on release 1.5's RTL, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout and timing checks on the routed design, the scan shift and four-state simulations, the equivalence proofs and their fault cases, the clock check, the spare report and the pin contract's check, then ECO 2 on the final database with its scan shift, floorplan, spare report, proofs, GDS layer comparison and frozen check, each of the project's own checks also seen to fail on a bad input. Independent steps run side by side in lanes, with thread counts that keep the total near the machine's 15 cores |
| `make signoff` | rebuilds release 1.5's design to GDS and ECO 2 on top of it, runs the project's own checks on both (cell list, floorplan, clock check, scan shift, four-state simulation, equivalence and its fault cases, spare report and its fault case, the patched testbench on release 1.5's RTL, the GDS layer comparison and its fault case), `signoff run` with every check, both modes and all three corners on signoff/tideway_hog.toml and signoff/tideway_hog_eco2.toml side by side, then the power checks and the power breakdown, `make handoff`, `make check-handoff`, `make check-handoff-fault`, `make check-pins` and `make check-pins-fault`, and the ECO's power check, hand-off views, their check and `make eco2-check-pins`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make eco2-sources`, `make eco2-synth`, `make eco2`, `make eco2-gds`, `make eco2-image` | the patched RTL and testbench under build/eco2/, their synthesis, the ECO stage on release 1.5's final database, its GDS, and the ring node picture |
| `make eco2-check-cells`, `make eco2-check-floorplan`, `make eco2-check-clocks`, `make eco2-scan-shift`, `make eco2-xcheck`, `make eco2-equiv`, `make eco2-equiv-fault` | the project's own checks and proofs on the ECO's database, against the patched RTL |
| `make eco2-bench-on-base`, `make eco2-spare-report`, `make eco2-spare-report-fault`, `make gds-layers`, `make gds-layers-fault` | the patched testbench on release 1.5's RTL, which must fail; the spare report with the used spares as logic; the GDS layers that differ from release 1.5's; and their fault cases |
| `make eco2-handoff`, `make eco2-check-handoff`, `make eco2-check-pins` | release 1.6's hand-off views in build/eco2/handoff/, their check against the ECO's sign-off run, and the pin contract against the ECO's abstract |
| `make handoff`, `make check-handoff` | the hand-off views in build/handoff/ and their check against the last sign-off run, which includes a chip-level timing of each model with its boundary constraints against the block's own timing of every port |
| `make power`, `make power POWER_STAGE=final` | the flow's power estimate of the global-route or final database, with the workload's activity simulated on that netlist |
| `make power-breakdown`, `make check-power` | the last sign-off run's power by unit and kind, and its power figures against the specification's aims |
| `make bench` | every run of the top-level testbench in Verilator |
| `make lane-bench` | the lane unit bench |
| `make model` | the two Murphi protocol models (outside CI) |
| `make views` | the restricted Liberty and LEF views of the approved cell list |
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow's stages through placement, each writing its checkpoint under build/ |
| `make cts`, `make global_route`, `make route`, `make eco`, `make finish`, `make gds` | the clock trees and hold repair, global and detailed routing with decaps and the routed repair, the ECO stage, fill and the final views, the GDS and the layout picture |
| `make check-cells`, `make check-floorplan`, `make check-clocks`, `make scan-shift`, `make xcheck`, `make equiv` | the project's own checks on the last checkpoint |
| `make clock-image`, `make pin-table`, `make clock-sinks` | the clock picture, the integration notes' pin table and the clock sink map |
| `make clock-pins`, `make clock-readout`, `make eco-room`, `make handoff-groups` | each SRAM clock pin's gate, wire, slew and offset; the readout entry gates' leaves and their share of the tree; the room beside the macros and in the lane regions on the routed design; the hand-off models' agreement with the block by port group |
| `make spare-report`, `make spare-report-fault` | the spare islands on the final layout against the specification's targets, and the report on a copy without the readout's islands, which must fail |
| `make spare-table`, `make spare-map`, `make spare-image`, `make spare-slew` | the integration notes' islands table, the distance map, the layout picture with the islands marked, and the slew table that the distance limit is derived from |
| `make check-pins`, `make check-pins-fault`, `make pin-contract` | the hand-off abstract against the pin contract's, the same on a contract with one pin moved, which must fail, and the contract written again from a released final DEF (a new revision of the agreement) |
| `make equiv-fault`, `make equiv-fault-register`, `make equiv-synth-fault-register` | the equivalence proof on swapped outputs (no answer or difference), and on a register's D input inverted, in the layout netlist and in the synthesized one, which must end as a difference |

`make all` builds the GDS. Every result is rebuilt from the committed
files; build/ holds nothing that is committed.

Stages are keyed on content. Each stage has a key in build/keys/ that lists
the hash of every committed file that the stage reads and the value of
every setting that it takes, and the key is rewritten only when that list
changes. A stage is redone when its key or the result of the stage before
it is newer than its own result, so a new checkout laid over a kept build/
redoes only the stages whose files or settings changed, and the stages
after them. `make -n` and `make -q` compare the keys without writing them.
CI and `make signoff` on a clean checkout start from an empty build/ and
build everything.
