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
candidate of release 1.5, without the power grid, with every spare island
marked. runs/spare_distance.png maps the distance from each point of the
standard-cell rows to the nearest island.

## Release 1.5

Release 1.5 is commit 1c9cbc7, the current release. It is a full
implementation of release 1.4's function from synthesis to GDS, with 138
islands of spare cells for metal-only fixes and with the outline, rows and
pins taken from the pin contract (constraints/pins.def), which the
floorplan fixes before placement. Its candidate a005d89 was signed off by
run r30 and the release commit by run r31. `make` (or `make gds`) builds
its database and GDS from a clean checkout, and `make handoff` writes its
views into build/handoff/.

The release notes (doc/releases.rst) give every release with its changes,
commit, runs, figures and build, and release 1.5's own targets, known
weaknesses and closed items.

## Status

Release 1.5 is **signed off** (runs r30 and r31). The sign-off command
ended in SIGNOFF PASS with every project check passing. The figures come
from run r30 on a clean checkout of commit a005d89, whose layout run r31
rebuilt byte for byte from the release commit 1c9cbc7. The records are in
runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.219 ns, TNS 0, routed and extracted (+1.938 tt, +2.579 ff) | r30, a005d89 | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.208 ns ss, +0.064 tt, +0.030 ff | r30, a005d89 | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r30, a005d89 | met |
| modes func and shift | both timed at all three corners; shift setup +7.286 ns, hold as func | r30, a005d89 | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and one of 122 ring_clk flops; a pattern shifted through each chain of the routed netlist; no spare flop on a chain | r30, a005d89 | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.34 ns of it (at most 0.4) | r30, a005d89 | met |
| clock insertion delay given to integration, within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.27 ns at ss, 3.45 at tt, 2.21 at ff; ring_clk 5.80, 3.20, 2.08 | r30, a005d89 | met |
| power aim of the recovery plan, 225 mW at tt over the workload | 220.3 mW; clock network 32.0, macros 40.9 plus the 60 mW allowance | r30, a005d89 | met (power check) |
| SRAM clock pins within +-0.4, +-0.25 and +-0.15 ns of the registers' mean at ss, tt and ff | -0.299 to +0.265, -0.169 to +0.117 and -0.107 to +0.058 ns | r30, a005d89 | met (clock check) |
| sink slew at most 0.21, 0.13 and 0.10 ns at ss, tt and ff (the clock check) | 0.204, 0.123 and 0.091 ns; sign-off's 150 ps at tt: 122.1 ps | r30, a005d89 | met |
| at most 2,400 clock buffers on clk (the clock check) | 2,331 | r30, a005d89 | met (clock check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 at tt, 0.21 at ff | 1.122, 0.582 and 0.348 ns | r30, a005d89 | **open** |
| clock power at most 30 mW at tt | 32.0 mW | r30, a005d89 | **open** |
| the job's aim of 2,000 clock buffers on clk (no check holds it) | 2,331 | r30, a005d89 | **open** |
| other clock targets: levels at most 21, tree slew 0.71 ns | 13 to 16 levels, tree slew 0.459 ns at ss | r30, a005d89 | met (clock check) |
| spare cells: 1% to 2% of the standard-cell area, at most 200 um from any logic cell to each type, an island in every region | 1.63%; worst 189.1 um (flop), 95th percentile at most 142.8 um; 138 islands in 11 regions | r30, a005d89 | met (spare report) |
| slew, capacitance and fanout limits | none over at any corner or mode | r30, a005d89 | met |
| static IR drop 3% per rail | 0.041% VDD, 0.044% VSS, static, with the supplies held ideal at the block's met5 pin shapes | r30, a005d89 | met |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints | r30, a005d89 | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r30, a005d89 | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's proofs of the synthesis against the RTL and of the routed netlist against the synthesis (tools/), and their fault cases | r30, a005d89 | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r30, a005d89 | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,682,537 um2, aspect 3.500, the pin contract's | r30, a005d89 | met |
| starting utilization 55% | 61.0% routed with the spares | r30, a005d89 | met |
| cells within 106,000 at LANES = 4 | 52,480 synthesized | r30, a005d89 | met |
| LANES = 2 accepted | not implemented, the top stops at elaboration for any value but 4 | RTL of a005d89 | **open** |
| coverage 90% of lines and branches | 99.8% of lines, 99.1% of branches | r30, a005d89 | met |
| testbench on the RTL and the routed netlist | every run passes on the RTL and on the routed netlist (bench, gatesim) | r30, a005d89 | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 (the default draw); seeds 1 to 3 in run r28 | r30, a005d89 | met |
| hand-off views | make handoff, make check-handoff, make check-handoff-fault, make check-pins and make check-pins-fault pass | r30, a005d89 | met |

The specification, the protocol models, the reference model, the RTL at
full size, the testbench, the flow from synthesis to GDS, the project's own
checks with their fault cases, the hand-off views and `make signoff` from a
clean checkout are closed. These items are open:

* Skew among the clk registers: 1.122 ns at ss against 0.6. The tree
  builder's leaves spread by about 0.45 ns more once routed than on the
  tree stage's estimate (run r22), and three attempts in releases 1.2 and
  1.3 did not close it.
* Clock power: 32.0 mW at tt against the aim of 30, and 2,331 clock
  buffers against the aim of 2,000. The readout's gated leaves switch in
  0.18% of cycles, so the always-clocked tree sets the power (run r22).
* LANES = 2 is not implemented, because the top stops at elaboration for
  any value but 4.

The skew and the clock power stand in tb/pending with their figures and
causes, as in releases 1.3 and 1.4, and the clock check and `make
check-power` report them as open.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, the hand-off views that `make handoff` writes, clocks, resets, scan, power, the spare islands, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/releases.rst | the release notes: each release's changes, commit, runs, figures and build |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (recorded by run r30) and the layout, spare, clock and ring node pictures |
| constraints/pins.def | the pin contract: outline, rows and pins agreed with chip integration, generated from release 1.4's final DEF |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, 26 min 33 s in a dry run on a clean checkout of the release commit 1c9cbc7 with an empty HOME, beside a `make signoff`): the function checks, coverage and mutants, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout and timing checks on the routed design, the scan shift and four-state simulations, the equivalence proof of the routed netlist and its fault cases, the clock check, the spare report and the pin contract's check, each of the project's own checks also seen to fail on a bad input. Independent steps run side by side in lanes, with thread counts that keep the total near the machine's 15 cores |
| `make signoff` | rebuilds the design to GDS, runs the project's own checks (cell list, floorplan, clock check, scan shift, four-state simulation, equivalence and its fault cases, spare report and its fault case), `signoff run` with every check, both modes and all three corners on signoff/tideway_hog.toml, then the power checks and the power breakdown against that run, `make handoff`, `make check-handoff`, `make check-handoff-fault`, `make check-pins` and `make check-pins-fault`; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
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
