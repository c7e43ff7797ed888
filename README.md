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

The picture is the routed design of run r23 (commit 36075fa), the
candidate of release 1.3, without the power grid. The clock nets alone are
in runs/clock_tree.png.

## Release 1.3

Release 1.3 is commit ef06c95, a clock release of the signed-off design:
the function, the ports, their cycle timing and the RTL are those of
release 1.2. `make signoff` on a clean checkout of it (run r24, 54 minutes
to the end of the sign-off command) rebuilt the design from its sources to
GDS, with a final DEF byte for byte that of the candidate, and ended with
**SIGNOFF PASS** (30 checks passed; frozen, rebuilt, levels and faults not
applicable), with runs/signoff.csv compared against the figures that run
r23 recorded on the release candidate (commit 36075fa): 17 of 17 came out
again. Every project check passed in the same run (the clock check with 3
open figures named, the power check with 1), and so did the power
breakdown, `make handoff`, `make check-handoff` and `make
check-handoff-fault`. After the candidate only `make handoff-groups`, which
writes a table, and records and documents changed.

Release 1.2 left the clock tree as the weakest part of the hand-off: two
targets at the SRAM clock pins had been missed since its power recovery,
the ECO stage's hold cells had twice found no place in its trials, and the
clock aims of release 1.1 were open. What changed since release 1.2 (commit
c20f4ab, run r20), and why:

* Cause. Run r21 read release 1.2's layout before the flow changed. Twelve
  of the 24 macro port gates stood 250 to 560 um from their SRAM clock
  pins, beside the logic of their enables, and the tree builder drove those
  pins through a buffer in the channel between: one bank's write clock pin
  saw 0.248 ns of slew, and the line buffer's write port came 0.575 ns late
  on two long wires. The ECO stage's hold cells had found no place in two
  trials of release 1.2 only in front of lane registers, whose regions keep
  no gap wider than two sites once the decap cells are in.
* Macro branches. The clock-tree stage places each macro gate beside its
  pin, from the pin's shape, keeps the gates off the clock net while the
  tree builder runs (with them on it the builder built 4,494 buffers) and
  then hangs each gate on the ungated tree at the tap that brings its pin
  nearest the registers' mean. The ECO stage times the pins again on the
  routed design and pads or lifts each one more than 0.3 ns from the mean,
  because routing moved single pins by up to 0.52 ns.
* ECO room. Before the ECO stage legalizes its new and resized cells, it
  removes the decap cells beside them and lets the ordinary logic there
  give way, widening the clearance from 10 to 25 and 50 um where that is
  not enough, and then falling back to the smaller hold buffer. Moves are
  bounded and logged. No trial since has stopped there.
* Readout entry rows. Each readout FIFO entry is placed as two rows of the
  south gap, with each bit at one x in every entry, so that the entries'
  gated leaves are compact and each bit's read multiplexer lies in one
  column. The clock tree fell from 3,220 to about 2,250 buffers and from
  519 to about 320 mm of wire, and the read path, the block's critical path
  in release 1.2, gained about 0.55 ns.
* Review. The plan was reviewed before the release (M1 to M5 in
  doc/design_review.rst). M1 (pins drifting in routing) brought the ECO
  stage's pin mend, M2 and M3 (no room, unbounded moves) its widening
  clearance and bounded moves, and M5 the judging of the rows in a build
  with all three changes.
* Reports. `make clock-pins`, `make eco-room`, `make clock-readout` and
  `make handoff-groups` write the tables of the run records and of the
  integration notes.
* Hand-off. The ports and their timing are unchanged, but the pins are
  placed by connection after the first placement, so the entry rows moved
  103 histogram pins and `scan_en` along their edges by up to 18.4 um (same
  edges and layers). The pin table in the integration notes is written
  again from the release's abstract.

Against release 1.2, the SRAM clock pins' slew fell from 0.248 to 0.121 ns
at ss and their offset from the registers' mean from -0.400..+0.575 to
-0.265..+0.240 ns, the clock buffers from 3,220 to 2,248, the skew from
1.214 to 1.060 ns, the clock power from 33.6 to 32.6 mW, and setup at ss
rose from +0.120 to +0.292 ns and hold at ff from +0.034 to +0.065 ns (runs
r19 and r23). The records are runs/r21_clock_causes.rst,
r22_clock_trials.rst, r23_release_candidate.rst and r24_release.rst.

## Previous releases

Release 1.2 is commit c20f4ab, signed off by run r20 (`make signoff` on a
clean checkout, SIGNOFF PASS with runs/signoff.csv compared against run
r19's figures), a power release that brought the block from 241.1 to
220.6 mW at tt. Release 1.1 is commit 1686f4a, signed off by run r17, and
release 1.0 is commit 54d5a5e, signed off by run r14. Their records are
runs/r13_release_candidate.rst, r14_release.rst, r16_release_candidate.rst,
r17_release.rst, r18_power_trials.rst, r19_release_candidate.rst and
r20_release.rst.

## Hand-off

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
| tideway_hog_boundary_CORNER.sdc | boundary constraints that chip timing reads with each timing model: the 5% derate on the model's arcs and the resets' one-cycle bound at the pin |
| restrict_cells.py, README.rst | the cell-list script and a note on running it against an installed kit |

## Status

Release 1.3 is **signed off** (runs r23 and r24), with two of the
project's own clock figures open: the skew among the registers and the
clock power. They stand in tb/pending with their figures and causes, and
the clock check and `make check-power` report them as open. Figures come
from run r23 on a clean checkout of commit 36075fa, whose layout run r24
rebuilt from the release commit; the records are in runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.292 ns, TNS 0, routed and extracted (+2.146 tt, +2.737 ff) | r23, 36075fa | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.249 ns ss, +0.138 tt, +0.065 ff | r23, 36075fa | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r23, 36075fa | met |
| modes func and shift | both timed at all three corners; shift setup +7.463 ns, hold as func; chain 7's ports on ring_clk | r23, 36075fa | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and one of 106 ring_clk flops; a pattern shifted through each chain of the routed netlist | r23, 36075fa | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.38 ns of it (at most 0.4) | r23, 36075fa | met |
| clock insertion delay given to integration, within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.05 ns at ss, 3.32 at tt, 2.14 at ff; ring_clk 5.75, 3.16, 2.04 | r23, 36075fa | met |
| power aim of the recovery plan, 225 mW at tt over the workload | 220.6 mW; clock network 32.6, macros 41.0 plus the 60 mW allowance | r23, 36075fa | met (power check) |
| SRAM clock pins within +-0.4, +-0.25 and +-0.15 ns of the registers' mean at ss, tt and ff | -0.265 to +0.240, -0.148 to +0.116 and -0.097 to +0.063 ns | r23, 36075fa | met (clock check) |
| sink slew at most 0.21, 0.13 and 0.10 ns at ss, tt and ff (the clock check) | 0.204, 0.129 and 0.095 ns (registers); the SRAM clock pins 0.121 ns at ss; sign-off's 150 ps at tt: 128.7 ps | r23, 36075fa | met |
| at most 2,400 clock buffers on clk (the clock check) | 2,248 | r23, 36075fa | met (clock check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 at tt, 0.21 at ff | 1.060, 0.536 and 0.324 ns | r23, 36075fa | **open** |
| clock power at most 30 mW at tt | 32.6 mW | r23, 36075fa | **open** |
| the job's aim of 2,000 clock buffers on clk (no check holds it) | 2,248 | r23, 36075fa | **open** |
| other clock targets: levels at most 21, tree slew 0.71 ns | 12 to 18 levels, tree slew 0.631 ns at ss | r23, 36075fa | met (clock check) |
| ECO stage places every cell | every trial since run r22 and run r23: all placed | r22, r23 | met |
| slew, capacitance and fanout limits | none over at any corner or mode | r23, 36075fa | met |
| decoupling 1.1 nF before detailed routing | 27,159 decap cells, 1.1 nF | r23, 36075fa | met |
| static IR drop 3% per rail | 0.041% VDD, 0.044% VSS, static, with the supplies held ideal at the block's met5 pin shapes | r23, 36075fa | met |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints, nor in the hand-off netlists | r23, 36075fa | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r23, 36075fa | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's proof RTL to synthesized to routed with the equivalence checker (tools/) | r23, 36075fa | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r23, 36075fa | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,682,537 um2, aspect 3.500 | r23, 36075fa | met |
| starting utilization 55% | 60.8% routed | r23, 36075fa | met |
| cells within 106,000 at LANES 2 to 4 | 52,427 synthesized at LANES = 4 | r23, 36075fa | met |
| coverage 90% of lines and branches | 99.8% of lines, 99.1% of branches | r23, 36075fa | met |
| testbench on the RTL and the routed netlist | every run passes (bench, gatesim) | r23, 36075fa | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r23, 36075fa | met |
| hand-off views | make handoff, make check-handoff and make check-handoff-fault pass | r23, 36075fa | met |

Closed: the specification, interface manual, review table and integration
notes; the two protocol models (`make model`); the bit-exact reference
model; the whole RTL at full size, with the power recovery's five changes;
the testbench (twelve runs) and the lane bench; the cell-list script and its
checker; the constraints for both modes; the flow from synthesis through
floorplan, scan, placement with the readout's entry rows, clock trees with
the macro branches, routing, the ECO stage with its room and pin mend, fill
and GDS, keyed on content; the power estimate and breakdown; the clock
check, the power check, the scan shift and four-state simulations; the
hand-off views, their boundary constraints and their check; `make signoff`
from a clean checkout (runs r13, r14, r16, r17, r19, r20, r23 and r24).

Open:

* Skew among the clk registers: 1.060 ns at ss against 0.6. The readout's
  entry rows took the readout out of the extremes, which now lie between
  slot A's return stage and slot B bank 2's old word, and the tree builder's
  leaves spread by about 0.45 ns more once routed than on the tree stage's
  estimate (run r22). The rows on release 1.2's tree reached 0.823 ns, but
  with the SRAM pins at the edge of their window.
* Clock power: 32.6 mW at tt against the aim of 30, and 2,248 clock
  buffers against the aim of 2,000. The readout's gated leaves switch in
  0.18% of cycles, so the always-clocked tree sets the power (run r22).
* LANES = 2 is not implemented (the top stops at elaboration for any value
  but 4).

Known weaknesses, listed and left alone:

* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs in the layout netlist as no answer (exit 2) rather than a
  difference; the check fails either way (`make equiv-fault`).
* sign-off's rtl check rests 64 of 56,512 compare points on random
  simulation rather than a proof; the project's own proof covers them
  through the synthesized netlist.
* The timing models cover mode func only; shift is timed on the hand-off
  netlist with its SPEF and SDC. The boundary constraints were checked only
  at the drivers and loads that the constraints assume.
* The SRAM timing and power rest on the macros' typical-only views, and the
  macro delays at their clock pins are extrapolated beyond the views'
  characterized slew. The macro gates' saving rests on those views, which
  charge every clock edge whether a port is selected or not.
* Power, current and IR drop were measured at tt only.
* The old-word select for a first touch that matches an operation in
  flight (rtl/hog_bank.sv, two lines) is never reached at the legal widths,
  so line coverage is 99.8%.
* The tree builder is sensitive to where its sinks lie: with the macro
  gates on the clock net it built 4,494 buffers instead of 3,027 (run r22),
  so the gates are kept off it while it runs. Routing still moves single
  SRAM pins by up to 0.52 ns from the tree stage's estimate, which the ECO
  stage's pin mend corrects.
* In the worst case of the review (a delay cell at each of the 112 lane
  registers with the least room), the ECO stage placed every cell at its
  second clearance, but three neighbours moved more than 60 um (run r22).
* CI took 22 min 50 s in a dry run of `bash .ci/run` on a clean checkout of
  commit 36075fa with an empty HOME, beside a full `make signoff` on the
  same machine (34 of 34 steps passed).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, hand-off views, clocks, resets, scan, power, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r23) and the layout and clock pictures |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, about 23 minutes on a clean checkout): the function checks, coverage and mutants, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout and timing checks on the routed design, the scan shift and four-state simulations, the equivalence proof of the routed netlist, the clock check, each of the project's own checks also seen to fail on a bad input. Independent steps run side by side in lanes, with thread counts that keep the total near the machine's 15 cores |
| `make signoff` | rebuilds the design to GDS, runs the project's own checks (cell list on every checkpoint, floorplan, clock check, scan shift, four-state simulation, equivalence), `signoff run signoff/tideway_hog.toml` with every check, both modes and all three corners, then the power check and the power breakdown against that run, and `make handoff`, `make check-handoff` and `make check-handoff-fault`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv (about an hour) |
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
