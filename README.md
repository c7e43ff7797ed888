# Tideway-HOG

Tideway-HOG computes histograms of oriented gradients over a luma stream for
the object classifier of a camera SoC. It takes four 8-bit pixels a beat on
an AXI4-Stream port at 100 MHz (400 Mpixel/s, a 1080p stream at 120 frame/s
with its pyramid) and returns one 144-bit beat of nine 16-bit orientation bins for every 8x8
cell, with trilinear interpolation over bins and cells. A configuration ring
on its own 25 MHz clock sets the frame geometry and the enable and reads the
status. The block is one flat level in sky130A's sky130_fd_sc_hd, restricted
to the approved cell list, with twelve OpenRAM macros.

![Routed layout of release 1.8 with its 138 spare islands marked: slot A banks and the line buffers in the north row, slot B banks in the south row, lanes, crossbar and readout in the band and the south gap](runs/layout_spares.png)

The picture is the routed design of run r41 (commit 8896aad), the layout
of release 1.8, without the power grid, with every spare island
marked. runs/spare_distance.png maps the distance from each point of the
standard-cell rows to the nearest island.

## Release 1.8

Release 1.8 is a new layout, from global routing on, of release 1.7's
design, made to meet the antenna rules on the GDS. Release 1.7's GDS had a
clock net over the met4 limit (3,813 against 3,410 at
`clkbuf_10_11_0_clk/A`, measured with the gates that the cells draw),
which the antenna checks of the flow and of sign-off had passed, because
the kit's LEF gives the diode cell a gate area equal to its diffusion. The
cell list's LEF drops that line, so every check reads a diode as diffusion
alone, and the ECO stage checks antennas in OpenROAD on its final wires and
adds diodes to keep 5% below every limit (Tideway-HOG specification, section
Antennas). Release 1.8 holds 277 antenna diodes; release 1.7 held 79. The
RTL, constraints, pins, placement and clock trees are release 1.7's.

Release 1.7 (commit f0f629d) is the previous release. Release 1.6's ECO
stage, patches, sign-off configuration and checks (eco/,
signoff/tideway_hog_eco2.toml, scripts/gds_layers.py, tools/eco2.mk) stay
in the tree but are outside the build and CI, and `make eco2-gds` and
`make signoff` run them from commit 6c131e7. The release notes
(doc/releases.rst) give every release with its changes, commit, runs,
figures and build.

## Status

Release 1.8 is **signed off** by run r41: `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of the candidate 8896aad ended
in SIGNOFF PASS (29 checks, both modes, all three corners, the lock
checked), with every project check, the hand-off views, their checks and
the pin contract's check passing. The release commit a7478f6 holds its
figures in runs/signoff.csv. The release run r42, `make signoff` on a clean
checkout of a7478f6, rebuilt run r41's final DEF byte for byte and ended in
SIGNOFF PASS (30 checks, the lock checked, the record compared, 17 of 17),
with every project check and the hand-off checks passing again. The
figures below come from run r41.

| Target | Measured | Run, commit | State |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks passed, lock checked; every project check passing | r41, 8896aad | met |
| core clock 100 MHz at ss, setup uncertainty 0.3 ns | setup WNS +0.179 ns at ss, +2.028 tt, +2.639 ff | r41, 8896aad | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.188 ns ss, +0.066 tt, +0.032 ff | r41, 8896aad | met |
| modes func and shift | both timed at all three corners; shift setup +7.437 ns | r41, 8896aad | met |
| antennas on the GDS: no pin over the technology LEF's limits, with the diode read as diffusion | none over by OpenROAD's check on the final wires (sign-off's antenna check reads the same views); worst pin 0.987 of its limit; 277 diodes | r41, 8896aad | met |
| antenna margin of 5% below every limit (the ECO stage's aim) | 15 nets still within 5% after 174 diodes in two rounds | r41, 8896aad | **open** |
| busy 1 through an abandonment, 0 while idle and through dropped frames | run `malformed` passes on the RTL and both netlists; `make bench-busy-fault` in CI | r41, 8896aad | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and chain 7 of 123 ring_clk flops; a pattern shifted through every chain | r41, 8896aad | met |
| clock insertion delay within its distance bound (6.8, 3.7, 2.4 ns) | clk 5.707 ns at ss, 3.149 tt, 2.042 ff; ring_clk 5.655, 3.114, 2.012 | r41, 8896aad | met |
| SRAM clock pins within +-0.4, +-0.25 and +-0.15 ns of the registers' mean | -0.333 to +0.226, -0.203 to +0.102 and -0.130 to +0.056 ns | r41, 8896aad | met (clock check) |
| sink slew at most 0.21, 0.13 and 0.10 ns; at most 2,400 clock buffers | 0.199, 0.124 and 0.092 ns; 1,839 buffers on clk | r41, 8896aad | met (clock check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 tt, 0.21 ff | 1.111, 0.590 and 0.346 ns (release 1.7: 0.972, 0.553, 0.344) | r41, 8896aad | **open** |
| clock power at most 30 mW at tt | 30.50 mW | r41, 8896aad | **open** |
| power at tt | 218.29 mW over the workload, of which macros 100.9 | r41, 8896aad | met (aim 225) |
| spare cells: 1% to 2% of the standard-cell area, each type within 200 um of any logic cell | 1.65%; every type within 200 um (`make spare-report`) | r41, 8896aad | met |
| pins and outline | the abstract against the pin contract: the same outline, 288 pins and 378 shapes (`make check-pins`) | r41, 8896aad | met |
| slew, capacitance and fanout limits; IR drop 3% per rail | none over at any corner or mode; static IR drop 0.041% VDD, 0.044% VSS | r41, 8896aad | met |
| routing, DRC, LVS | 0 router violations, DRC clean, LVS clean | r41, 8896aad | met |
| no instance outside the approved cell list | none in the synthesis, at placement and in the final DEF (`make check-cells`) | r41, 8896aad | met |
| throughput 1,000 beats per 1,000 cycles; coverage 90% | 1,000; 99.8% of lines, 99.1% of branches | r41, 8896aad | met |
| mutants 85% of 30 and 70% of 20 in control | 100% and 100% (the default draw) | r41, 8896aad | met |
| cells within 106,000 at LANES = 4 | 52,447 synthesized (sign-off's count) | r41, 8896aad | met |
| LANES = 2 accepted | not implemented, the top stops at elaboration for any value but 4 | RTL of 8896aad | **open** |
| hand-off views | `make handoff`, `make check-handoff`, `make check-handoff-fault`, `make check-pins` and `make check-pins-fault` pass | r41, 8896aad | met |
| CI within 30 minutes with an empty HOME | CI's own run for commit af89056 (8896aad's flow) passed in 27 min 17 s; a dry run beside run r41 took 39 min 6 s | CI, af89056 | met |

These items are open:

* Skew among the clk registers: 1.111 ns at ss against 0.6 (release 1.7:
  0.972). The latest register sits behind a leaf whose input reads 0.563 ns
  of slew after the new routes. The tree stage's estimate spread the
  registers over 0.662 ns, and routing adds 0.3 to 0.45 ns to that. Three
  attempts in releases 1.2 and 1.3 did not close it.
* Clock power: 30.50 mW at tt against the aim of 30. The readout's gated
  leaves switch in 0.18% of cycles, so the always-clocked tree sets the
  power (run r22).
* The ECO stage's antenna margin of 5%: 15 nets stay within it, and the
  slew pass after it routed one net to 0.987 of its limit. The GDS
  measurement with the cells' drawn gates was not run on release 1.8's
  layout, so its standing there rests on OpenROAD's check and the margin.
* LANES = 2 is not implemented, because the top stops at elaboration for
  any value but 4.
* Sign-off's mutant draws of release 1.6 left survivors in older logic
  that no test has been added for (runs/r32_mutants.txt).

The skew and the clock power stand in tb/pending with their figures and
causes, and the clock check and `make check-power` hold them open.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: what release 1.8 changes in each view, outline and pins, the hand-off views, clocks, resets, scan, power, the spare islands, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/releases.rst | the release notes: each release's changes, commit, runs, figures and build |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r41) and the layout, spare, clock and ring node pictures |
| constraints/pins.def | the pin contract: outline, rows and pins agreed with chip integration, generated from release 1.4's final DEF |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`; CI's own run for commit af89056 took 27 min 17 s): the function checks, coverage and mutants, the busy and held-row fault cases of the testbench, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout and timing checks on the routed design, the scan shift and four-state simulations, the equivalence proofs and their fault cases, the clock check, the spare report and the pin contract's check, each of the project's own checks also seen to fail on a bad input. Independent steps run side by side in lanes, with thread counts that keep the total near the machine's 15 cores |
| `make signoff` | rebuilds the design to GDS, runs the project's own checks (cell list, floorplan, clock check, scan shift, four-state simulation, equivalence and its fault cases, spare report and its fault case), `signoff run` with every check, both modes and all three corners on signoff/tideway_hog.toml, then the power checks and the power breakdown, `make handoff`, `make check-handoff`, `make check-handoff-fault`, `make check-pins` and `make check-pins-fault`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make handoff`, `make check-handoff` | the hand-off views in build/handoff/ and their check against the last sign-off run, which includes a chip-level timing of each model with its boundary constraints against the block's own timing of every port |
| `make power`, `make power POWER_STAGE=final` | the flow's power estimate of the global-route or final database, with the workload's activity simulated on that netlist |
| `make power-breakdown`, `make check-power` | the last sign-off run's power by unit and kind, and its power figures against the specification's aims |
| `make bench` | every run of the top-level testbench in Verilator |
| `make bench-busy-fault`, `make bench-held-row-fault` | run `malformed` on a copy of the RTL with release 1.6's busy term, and runs `gaps` and `workload` on SRAM wrappers that leave a read row selected, each of which must fail |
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
