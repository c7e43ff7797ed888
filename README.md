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

The picture is the routed design of run r16 (commit 7d4999c), the
candidate of release 1.1, without the power grid; its final DEF is
identical to release 1.0's. The clock nets alone are in runs/clock_tree.png.

## Release 1.1

Release 1.1 is commit 1686f4a, a clock and constraints release on the
signed-off design. The RTL and the testbench are unchanged. `make signoff`
on a clean checkout of it (run r17, 59 minutes) rebuilt the design from its
sources to GDS and ended with **SIGNOFF PASS** (30 checks passed; frozen,
rebuilt, levels and faults not applicable), with runs/signoff.csv compared
against the figures that run r16 recorded on the release candidate (commit
7d4999c): 17 of 17 came out again. Every project check passed in the same
run (the clock check with 6 open figures), and so did `make handoff` and
`make check-handoff`. Only records and documents changed after the release
commit.

What changed since release 1.0 (commit 54d5a5e, run r14):

* The sign-off testbench and a list of open items are now locked. The
  project's list moved from signoff/pending to tb/pending, which is empty,
  and `signoff lock` passes.
* A designed clock distribution (a trunk, column taps, clustered leaves and
  nodes, the readout's gates copied as nodes, balance at the taps) was
  analysed, reviewed before it was built and tried in three attempts (run
  r15). None beat the tree builder's tree from the pin on skew with fewer
  buffers, so that tree stays. The specification's section Clock
  distribution holds the sink map, the analysis, the trials and the
  reason, and the review table holds findings K12 to K17.
* The clock check holds the targets that the analysis derived, and reports
  the standing tree's skew and buffer count as open, with their figures.
* In mode shift, chain 7's scan ports are timed on ring_clk, the clock of
  its flops, in constraints/shift.sdc and in the hand-off SDC.
* Every stage of the Makefile is keyed on the content of its inputs and
  settings, so a checkout laid anew over a kept build/ redoes only what
  changed.

None of these changes moved the layout: the final DEF of run r16 is byte for
byte that of run r14, and every sign-off figure but the run times is equal.

## Release 1.0

Release 1.0 is commit 54d5a5e, signed off by run r14 (`make signoff` on a
clean checkout of it, SIGNOFF PASS with runs/signoff.csv compared against
the figures of run r13). It is the previous release; its records are
runs/r13_release_candidate.rst and runs/r14_release.rst.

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

Release 1.1 is **signed off** (runs r16 and r17), with three clock aims
open. The list of open items (tb/pending) is empty: the locked list admits
only rows that name a sign-off check, and the open clock figures are the
project's own, so they stand here, in the specification and in the clock
check's report. Figures come from run r16 on a clean checkout of commit
7d4999c, whose layout run r17 rebuilt from the release commit with the same
sign-off figures; the records are in runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.233 ns, TNS 0, routed and extracted (+2.157 tt, +2.780 ff) | r16, 7d4999c | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.216 ns ss, +0.104 tt, +0.067 ff | r16, 7d4999c | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r16, 7d4999c | met |
| modes func and shift | both timed at all three corners; shift setup +7.581 ns, hold as func; chain 7's ports on ring_clk | r16, 7d4999c | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,602 or 2,603 clk flops and one of 106 ring_clk flops; a pattern shifted through each chain of the routed netlist | r16, 7d4999c | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.22 ns of it (at most 0.4) | r16, 7d4999c | met |
| clock insertion delay given to integration, within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.14 ns at ss, 3.37 at tt, 2.17 at ff; ring_clk 6.44, 3.54, 2.29 | r16, 7d4999c | met |
| skew among the clk registers at most 0.6 ns at ss, 0.33 at tt, 0.21 at ff | 1.126, 0.600 and 0.349 ns; the best designed attempt routed at 1.139 ns (run r15) | r16, r15 | **open** |
| at most 2,000 clock buffers on clk (the check holds the analysis's 2,400) | 3,585; the designed attempts counted 2,354 to 3,797, and their leaves alone about 1,820 | r16, r15 | **open** |
| clock power at most 30 mW at tt | 36.0 mW; about 33 mW estimated for the designed distribution | r16, r15 | **open** |
| other clock targets: SRAM clock pins within +-0.4 ns at ss, levels at most 21, sink slew 0.13 ns at tt, tree slew 0.71 ns | SRAM pins -0.36 to +0.27 ns, 12 to 17 levels, sink slew 0.121 ns at tt, tree slew 0.52 ns at ss | r16, 7d4999c | met (clock check) |
| slew, capacitance and fanout limits | none over at any corner or mode; clock slew at registers 120.7 ps at tt (at most 150) | r16, 7d4999c | met |
| flow timing against sign-off | WNS within 0.003 ns of sign-off's at every corner and mode | r12, r13 | met |
| decoupling 1.1 nF before detailed routing | 27,671 decap cells, 1.1 nF | r16, 7d4999c | met |
| static IR drop 3% per rail | 0.051%, static, with the supplies held ideal at the block's met5 pin shapes | r16, 7d4999c | met |
| power | 241 mW at tt over the workload (macros 110 mW, clock 36 mW), against the plan's first estimate of 150 mW | r16, 7d4999c | power check passes; over the estimate |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints, nor in the hand-off netlists | r16, 7d4999c | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r16, 7d4999c | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's proof RTL to synthesized to routed with the equivalence checker (tools/) | r16, 7d4999c | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r16, 7d4999c | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,685,557 um2, aspect 3.500 | r16, 7d4999c | met |
| starting utilization 55% | 55.1% at the floorplan, 60.6% routed | r16, 7d4999c | met |
| cells within 106,000 at LANES 2 to 4 | 52,993 synthesized at LANES = 4 | r16, 7d4999c | met |
| coverage 90% of lines and branches | 100% of lines, 99.4% of branches | r16, 7d4999c | met |
| testbench on the RTL and the routed netlist | every run passes (bench, gatesim) | r16, 7d4999c | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r16, 7d4999c | met |
| hand-off views | make handoff and make check-handoff pass | r16, 7d4999c | met |

Closed: the specification, interface manual, review table and integration
notes; the two protocol models (`make model`); the bit-exact reference
model; the whole RTL at full size, frozen at commit 9584516; the testbench
(twelve runs) and the lane bench; the cell-list script and its checker; the
constraints for both modes; the flow from synthesis through floorplan,
scan, placement, clock trees, routing, the ECO stage, fill and GDS, keyed on
content; the clock check, the scan shift and four-state simulations; the
hand-off views and their check; `make signoff` from a clean checkout (runs
r13, r14, r16 and r17).

Open:

* The clock aims of release 1.1: skew (1.126 ns at ss against 0.6), the
  buffer count (3,585 against 2,000) and clock power (36.0 mW against 30).
  What limits them is the readout: each FIFO entry's registers are one in 32
  of the south gap's, so its gated leaves are sparse, and once routed
  through the gap they are slow (run r15). Placing each entry as one row of
  the gap is the step that the analysis names; it changes the readout's
  read path, the block's critical path at ss, and was not taken.
* LANES = 2 is not implemented (the top stops at elaboration for any value
  but 4).

Known weaknesses, listed and left alone:

* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs in the layout netlist as no answer (exit 2) rather than a
  difference; the check fails either way (`make equiv-fault`).
* sign-off's rtl check rests 56 of 56,416 compare points on random
  simulation rather than a proof; the project's own proof covers them
  through the synthesized netlist.
* The timing models cover mode func only; shift is timed on the hand-off
  netlist with its SPEF and SDC. The boundary constraints were checked only
  at the drivers and loads that the constraints assume.
* The SRAM timing and power rest on the macros' typical-only views, and the
  macro delays at their clock pins are extrapolated beyond the views'
  characterized slew.
* Power, current and IR drop were measured at tt only.
* CI takes about 40 minutes on a clean checkout (a dry run of `bash
  .ci/run` on commit ff07b80 passed all 34 steps in 40 minutes), over its
  30-minute aim, because of the hand-off views and the extraction in
  OpenROAD. Over a kept build/ the content keys bring it to about 11.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, hand-off views, clocks, resets, scan, power, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r16) and the layout and clock pictures |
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
