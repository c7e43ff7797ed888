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

The picture is the routed design of run r19 (commit fe53715), the
candidate of release 1.2, without the power grid. The clock nets alone are
in runs/clock_tree.png.

## Release 1.2

Release 1.2 is commit c20f4ab, a power release of the signed-off design.
`make signoff` on a clean checkout of it (run r20, 54 minutes to the end
of the sign-off command) rebuilt the design from its sources to GDS, with a
final DEF byte for byte that of the candidate, and ended with **SIGNOFF
PASS** (30 checks passed; frozen, rebuilt, levels and faults not
applicable), with runs/signoff.csv compared against the figures that run
r19 recorded on the release candidate (commit fe53715): 17 of 17 came out
again. Every project check passed in the same run (the clock check with 12
open figures named, the power check with 1), and so did the power
breakdown, `make handoff`, `make check-handoff` and `make
check-handoff-fault`. Only records and documents changed after the release
commit.

The block draws 220.6 mW at tt over the workload (run r19), against
241.1 mW in release 1.1 and the aim of 225 mW that the recovery plan
derived from its savings. What changed since release 1.1 (commit 1686f4a,
run r17), and why:

* Power breakdown. `make power-breakdown` sums the sign-off power check's
  instance table by unit and kind. Of release 1.1's 241.1 mW, 60 mW was the
  specification's IR allowance of 5 mW per macro, which sign-off adds to the
  macros' own 49.8 mW; the registers took 64.8 mW, nearly all of it in the
  13,170 that were clocked in every cycle, the clock network 36.0 mW and
  the repair buffers on the long buses 16.6 mW.
  The specification's Power section holds the breakdown, where the first
  estimate of 150 mW went wrong, the recovery plan and its result.
* Recovery. Five RTL changes stop clocks that load nothing, each through
  the clock-gate wrapper with scan_en as its test enable, and each commit
  names the line of the breakdown that gives its reason: a gate on each
  macro port, the slots' emission return, the banks' old word, the
  readout's spare register and the crossbar's held sums. 7,013 of the
  18,346 registers are now gated, against 5,152. The function, the ports
  and their cycle timing are unchanged; the locked testbench and model
  pass, and so do mutants (30 of 30 and 20 of 20) and coverage.
* Review. The plan was reviewed before its RTL changes (W1 to W5 in
  doc/design_review.rst). W1 showed that a macro read port whose clock
  stops right after a read keeps its row open and loses a later write into
  it, so every macro port is also clocked in the cycle after each access
  and in reset, which cost half of that item's saving, and the wrappers
  assert against it (`make bench-held-row-fault` shows the assertion
  firing once the edge is dropped).
* Flow. `make power` estimates a layout's power with the workload
  simulated on its own netlist (241.6 mW on release 1.1's final database
  against sign-off's 241.1), and judged ten trials at global route and
  after routing (run r18). The clock-tree stage sizes the macro gates and
  keeps them from the repairs, grows gates that drive registers like clock
  buffers and copies no single-sink leaf; the ring tree's delay string aims
  0.35 ns ahead of the core tree's estimate; the ECO stage grows a clock
  leaf whose register or macro pins exceed 0.20 ns of slew at ss after its
  reroutes.
* Hand-off. Each timing model comes with a boundary constraint file
  (tideway_hog_boundary_CORNER.sdc) that restores the derate on the
  model's arcs and bounds the resets, and `make check-handoff` times each
  model in a chip top against the block's own timing of every port (within
  50 ps; at most 24.1 ps on release 1.2's layout, run r19).
* Open items. tb/pending lists the project's own open figures with their
  cause; the clock check and `make check-power` report them as open and
  fail once one is met.
* CI runs its independent steps side by side and leaves the hand-off views
  to `make signoff`.

## Previous releases

Release 1.1 is commit 1686f4a, signed off by run r17 (`make signoff` on a
clean checkout, SIGNOFF PASS with runs/signoff.csv compared against run
r16's figures), a clock and constraints release whose layout equalled
release 1.0's. Release 1.0 is commit 54d5a5e, signed off by run r14. Their
records are runs/r13_release_candidate.rst, r14_release.rst,
r16_release_candidate.rst and r17_release.rst.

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

Release 1.2 is **signed off** (runs r19 and r20), with five of the
project's own clock and power figures open. They stand in tb/pending with
their figures and causes, and the clock check and `make check-power`
report them as open. Figures come from run r19 on a clean checkout of
commit fe53715, whose layout run r20 rebuilt from the release commit; the
records are in runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.120 ns, TNS 0, routed and extracted (+2.013 tt, +2.630 ff) | r19, fe53715 | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.199 ns ss, +0.096 tt, +0.034 ff | r19, fe53715 | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r19, fe53715 | met |
| modes func and shift | both timed at all three corners; shift setup +7.458 ns, hold as func; chain 7's ports on ring_clk | r19, fe53715 | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and one of 106 ring_clk flops; a pattern shifted through each chain of the routed netlist | r19, fe53715 | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.35 ns of it (at most 0.4) | r19, fe53715 | met |
| clock insertion delay given to integration, within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.56 ns at ss, 3.58 at tt, 2.30 at ff; ring_clk 6.12, 3.37, 2.18 | r19, fe53715 | met |
| power aim of the recovery plan, 225 mW at tt over the workload | 220.6 mW (241.1 in release 1.1); clock network 33.6, macros 40.9 plus the 60 mW allowance | r19, fe53715 | met (power check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 at tt, 0.21 at ff | 1.214, 0.604 and 0.344 ns | r19, fe53715 | **open** |
| at most 2,000 clock buffers on clk (the check holds the analysis's 2,400) | 3,220 | r19, fe53715 | **open** |
| clock power at most 30 mW at tt | 33.6 mW | r19, fe53715 | **open** |
| SRAM clock pins within +-0.4 ns of the registers' mean at ss | -0.400 to +0.575 ns; the line buffer's write ports, behind their gates, arrive late | r19, fe53715 | **open** |
| sink slew at most 0.21 ns at ss and 0.13 at tt (the clock check) | 0.248 and 0.152 ns at one bank's write clock pin; sign-off's 150 ps at tt on the registers: 140.0 ps | r19, fe53715 | **open** (clock check), met (sign-off) |
| other clock targets: levels at most 21, tree slew 0.71 ns | 13 to 19 levels, tree slew 0.596 ns at ss | r19, fe53715 | met (clock check) |
| slew, capacitance and fanout limits | none over at any corner or mode | r19, fe53715 | met |
| flow timing against sign-off | WNS equal to sign-off's at ss in func (+0.120 ns), within 0.001 ns at the other corners | r19, fe53715 | met |
| decoupling 1.1 nF before detailed routing | 27,584 decap cells, 1.1 nF | r19, fe53715 | met |
| static IR drop 3% per rail | 0.041% VDD, 0.044% VSS, static, with the supplies held ideal at the block's met5 pin shapes | r19, fe53715 | met |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints, nor in the hand-off netlists | r19, fe53715 | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r19, fe53715 | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's proof RTL to synthesized to routed with the equivalence checker (tools/) | r19, fe53715 | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r19, fe53715 | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,682,537 um2, aspect 3.500 | r19, fe53715 | met |
| starting utilization 55% | 61.0% routed | r19, fe53715 | met |
| cells within 106,000 at LANES 2 to 4 | 52,427 synthesized at LANES = 4 | r19, fe53715 | met |
| coverage 90% of lines and branches | 99.8% of lines, 99.1% of branches | r19, fe53715 | met |
| testbench on the RTL and the routed netlist | every run passes (bench, gatesim) | r19, fe53715 | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r19, fe53715 | met |
| hand-off views | make handoff, make check-handoff and make check-handoff-fault pass | r19, fe53715 | met |

Closed: the specification, interface manual, review table and integration
notes; the two protocol models (`make model`); the bit-exact reference
model; the whole RTL at full size, with the power recovery's five changes;
the testbench (twelve runs) and the lane bench; the cell-list script and its
checker; the constraints for both modes; the flow from synthesis through
floorplan, scan, placement, clock trees, routing, the ECO stage, fill and
GDS, keyed on content; the power estimate and breakdown; the clock check,
the power check, the scan shift and four-state simulations; the hand-off
views, their boundary constraints and their check; `make signoff` from a
clean checkout (runs r13, r14, r16, r17, r19 and r20).

Open:

* The clock aims of release 1.1: skew (1.214 ns at ss against 0.6), the
  buffer count (3,220 against 2,000) and clock power (33.6 mW against 30).
  What limits them is the readout: each FIFO entry's registers are one in 32
  of the south gap's, so its gated leaves are sparse, and once routed
  through the gap they are slow (run r15).
* Two clock check targets at the macro pins, since the power recovery's
  macro gates: the line buffer's write ports arrive 0.575 ns after the
  registers' mean at ss, and one bank's write clock pin sees 0.248 ns of
  slew from a buffer that the tree builder placed across the macro. Moving
  those buffers to their pins cost the ECO stage its hold cells' placement
  (run r18, trial 10). Sign-off's own checks pass.
* LANES = 2 is not implemented (the top stops at elaboration for any value
  but 4).

Known weaknesses, listed and left alone:

* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs in the layout netlist as no answer (exit 2) rather than a
  difference; the check fails either way (`make equiv-fault`).
* sign-off's rtl check rests 64 of 18,900 registers' next states on random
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
* The flow's clock tree varies with small changes: across the trials the
  SRAM pin offset ranged from +0.29 to +1.39 ns and the routed hold from
  -0.051 to +0.064 ns at ff, and two trials stopped in the ECO stage's
  placement (run r18).
* CI took 22 min 31 s in a dry run of `bash .ci/run` on a clean checkout of
  commit 65e9e14 with an empty HOME, and 26 min 35 s on commit b1469f0
  beside a full `make signoff` on the same machine (34 of 34 steps passed).

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, hand-off views, clocks, resets, scan, power, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r19) and the layout and clock pictures |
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
