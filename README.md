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
candidate of release 1.3, without the power grid. Release 1.4 differs from
it only in the ring node's neighbourhood, which runs/ring_node.png shows
with the ECO's cells marked (run r26). The clock nets alone are in
runs/clock_tree.png.

## Release 1.4

Release 1.4 is commit b2d4d26, a functional ECO on the signed-off
release 1.3. The chip's ring test writes a value to each ring node, reads
it back, and reads each node's revision, and Tideway-HOG's node had no
register for either. Revision 1 of the ring node adds the revision field of
the identity register (bits 7:4 read 1, so identity reads 0x4814) and a
16-bit scratch register at 0x05 that only the ring reset clears
(doc/interface.rst, section Registers). Every other register, port and cycle
of timing is release 1.3's, and the core is not touched.

The change is made as an ECO on release 1.3's final database, as a block
owner changes a handed-off block. rtl/, tb/, the constraints and every stage
script of the flow are release 1.3's, so `make` still rebuilds release
1.3's database (run r26 rebuilt it with a final DEF byte for byte that of
run r23). The RTL change is eco/ring_node.patch and the testbench change
eco/testbench.patch, which make applies to copies under build/eco1/. The
ECO stage, eco/ring_revision1.tcl, starts from release 1.3's final database:

* 61 approved cells: a flit decode of ten gates, three load and hold
  gates, 16 scratch flops with an AND-OR cell each, and an AND-OR cell in
  front of each of the 16 response flops, which ORs in the read of scratch
  and, for bit 4, the revision. Release 1.3 reads 0 at 0x05 and in identity
  bits 7:4, so no cell of release 1.3 changes.
* The flit bits are tapped by query on their repeater trees where those
  come nearest the ring node, true or inverted. The cells are legalized with
  every cell of release 1.3 locked, in room made by lifting the fill, and
  grow where their nets break a slew or capacitance limit.
* The scratch flops hang on the ring clock's existing leaves, among their
  sinks, and join scan chain 7, which grows from 106 to 122 flops.
* Incremental global and detailed routing, hold checked on the new paths
  alone (no delay cell was needed), fill, DEF, GDS and netlist.

The ECO has its own sign-off configuration, signoff/tideway_hog_eco1.toml,
with the same locked limits, the patched RTL and testbench, and a frozen
table that holds ports, pins, pin order, outline, placement, the clock tree
and the logic against release 1.3's final database, with the 16 scratch
flops, the 16 response registers and one scan link excepted by name. Its
targets (specification, section Ring node revision 1) stand as goals on the
frozen check's figures. The plan was reviewed before the stage was built
(E1 to E7 in doc/design_review.rst). The stage's trials are in
runs/r25_eco_trials.rst, the sign-off runs in r26_release_candidate.rst and
r27_release.rst, and runs/ring_node.png shows the ring node's neighbourhood
with the ECO's cells in red.

Sign-off: `make signoff SIGNOFF_ARGS=--record` on a clean checkout of the
candidate, commit 243dea0 (run r26, 96 minutes), ended with **SIGNOFF PASS**
for both configurations: tideway_hog (release 1.3's, 29 checks passed) and
tideway_hog_eco1 (the ECO's, 30 passed, the frozen check among them), with
every project check of both, `make handoff`, `make check-handoff` and `make
check-handoff-fault` passing. `make signoff` on a clean checkout of the
release commit b2d4d26 (run r27, 89 minutes) rebuilt both layouts with final
DEFs byte for byte run r26's and ended with **SIGNOFF PASS** for both
configurations (30 and 31 checks passed) with runs/signoff.csv compared
(17 of 17 figures for each), every project check and the hand-off checks
passing. The ECO's targets, from run r26's sign-off:

| ECO target (specification) | Measured | State |
|---|---|---|
| cells added: 61, and delay cells only where hold needs them | 61, no delay cell | met |
| cells removed, resized, moved: 0 | 0, 0, 0 (fill cells aside, which the frozen check does not count) | met |
| nets rerouted at most 250 | 162 | met |
| ports, pins, pin order, outline unchanged | unchanged (frozen check; the two abstracts agree on outline, 288 pins and 378 pin shapes) | met |
| ring_clk skew at most 0.030 ns at ss | 0.015 ns (0.014 in release 1.3) | met |
| ring_clk insertion 5.748 ns at ss within 0.020 ns | 5.767 ns | met |
| chain 7: 122 flops | 122, shifted through in the scan shift simulation | met |
| no negative slack; clk slacks within 0.010 ns of release 1.3 | setup +0.292 ns at ss, hold +0.065 ns at ff, as in release 1.3 | met |

Against release 1.3 (run r23): setup and hold are unchanged at every
corner and mode within 2.4 ps, the ring clock's insertion rose from 5.749 to
5.768 ns at ss and its skew from 0.014 to 0.015 ns, chain 7 grew from 106 to
122 flops, power at tt fell from 220.57 to 220.49 mW on the patched
workload, utilization rose from 60.79% to 60.80%, and the ring input ports'
worst setup at ss fell from 12.03 to 11.10 ns. The full table is in
runs/r26_release_candidate.rst.

How to build each release: `make` (or `make gds`) builds release 1.3's
database and GDS from a clean checkout, `make eco1 eco1-gds` adds release
1.4's on top of it, and `make handoff` writes both sets of views
(build/handoff/ for release 1.3, build/eco1/handoff/ for release 1.4).
`make signoff` runs both sign-off configurations and both sets of project
checks.

## Previous releases

Release 1.3 is commit ef06c95, the base and previous release, signed off
by run r24 (`make signoff` on a clean checkout, SIGNOFF PASS with
runs/signoff.csv compared against run r23's figures), a clock release of
the signed-off design: it placed each macro clock gate beside its SRAM pin,
made room for the ECO stage's cells and placed the readout's FIFO entries
in rows, which took the clock tree from 3,220 to 2,248 buffers and setup at
ss from +0.120 to +0.292 ns. Its records are runs/r21_clock_causes.rst,
r22_clock_trials.rst, r23_release_candidate.rst and r24_release.rst.

Release 1.2 is commit c20f4ab, signed off by run r20 (`make signoff` on a
clean checkout, SIGNOFF PASS with runs/signoff.csv compared against run
r19's figures), a power release that brought the block from 241.1 to
220.6 mW at tt. Release 1.1 is commit 1686f4a, signed off by run r17, and
release 1.0 is commit 54d5a5e, signed off by run r14. Their records are
runs/r13_release_candidate.rst, r14_release.rst, r16_release_candidate.rst,
r17_release.rst, r18_power_trials.rst, r19_release_candidate.rst and
r20_release.rst.

## Hand-off

The hand-off is built by `make handoff` into build/handoff/ (release 1.3)
and build/eco1/handoff/ (release 1.4), with the same files, and described in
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

Release 1.4 is **signed off** (runs r26 and r27): both sign-off
configurations, release 1.3's and the ECO's, ended in SIGNOFF PASS with
every project check passing. Two of the project's own clock figures stay
open, as in release 1.3: the skew among the clk registers and the clock
power. They stand in tb/pending with their figures and causes, and the
clock check and `make check-power` report them as open. Figures come from
run r26 on a clean checkout of commit 243dea0 (the ECO's configuration,
tideway_hog_eco1), whose layouts run r27 rebuilt from the release commit;
the records are in runs/.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.292 ns, TNS 0, routed and extracted (+2.146 tt, +2.737 ff) | r26, 243dea0 | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.249 ns ss, +0.138 tt, +0.065 ff | r26, 243dea0 | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r26, 243dea0 | met |
| modes func and shift | both timed at all three corners; shift setup +7.462 ns, hold as func; chain 7's ports on ring_clk | r26, 243dea0 | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,605 or 2,606 clk flops and one of 122 ring_clk flops (106 and the 16 scratch flops); a pattern shifted through each chain of the ECO's netlist | r26, 243dea0 | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design at each corner's own mean arrival; port registers within 0.38 ns of it (at most 0.4) | r26, 243dea0 | met |
| clock insertion delay given to integration, within its distance bound (6.8, 3.7, 2.4 ns) | clk 6.05 ns at ss, 3.32 at tt, 2.14 at ff; ring_clk 5.77, 3.17, 2.05 | r26, 243dea0 | met |
| power aim of the recovery plan, 225 mW at tt over the workload | 220.5 mW; clock network 32.6, macros 40.9 plus the 60 mW allowance | r26, 243dea0 | met (power check) |
| SRAM clock pins within +-0.4, +-0.25 and +-0.15 ns of the registers' mean at ss, tt and ff | -0.265 to +0.240, -0.148 to +0.116 and -0.097 to +0.063 ns | r26, 243dea0 | met (clock check) |
| sink slew at most 0.21, 0.13 and 0.10 ns at ss, tt and ff (the clock check) | 0.204, 0.129 and 0.095 ns (registers); the SRAM clock pins 0.121 ns at ss; sign-off's 150 ps at tt: 128.7 ps | r26, 243dea0 | met |
| at most 2,400 clock buffers on clk (the clock check) | 2,248 | r26, 243dea0 | met (clock check) |
| skew among the clk registers at most 0.6 ns at ss, 0.33 at tt, 0.21 at ff | 1.060, 0.536 and 0.324 ns | r26, 243dea0 | **open** |
| clock power at most 30 mW at tt | 32.6 mW | r26, 243dea0 | **open** |
| the job's aim of 2,000 clock buffers on clk (no check holds it) | 2,248 | r26, 243dea0 | **open** |
| other clock targets: levels at most 21, tree slew 0.71 ns | 12 to 18 levels, tree slew 0.631 ns at ss | r26, 243dea0 | met (clock check) |
| ECO stage places every cell | every trial since run r22, and runs r23 and r26: all placed | r22 to r26 | met |
| slew, capacitance and fanout limits | none over at any corner or mode | r26, 243dea0 | met |
| decoupling 1.1 nF before detailed routing | 27,159 decap cells, 1.1 nF | r26, 243dea0 | met |
| static IR drop 3% per rail | 0.041% VDD, 0.044% VSS, static, with the supplies held ideal at the block's met5 pin shapes | r26, 243dea0 | met |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints, nor in the hand-off netlists | r26, 243dea0 | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r26, 243dea0 | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks against the patched RTL; the project's proofs of the patched synthesis against the patched RTL and of the ECO's netlist against that synthesis (tools/) | r26, 243dea0 | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r26, 243dea0 | met |
| outline at most 5,700,000 um2, aspect 3.45 to 3.55 | 5,682,537 um2, aspect 3.500 | r26, 243dea0 | met |
| starting utilization 55% | 60.8% routed | r26, 243dea0 | met |
| cells within 106,000 at LANES 2 to 4 | 52,480 synthesized at LANES = 4 (52,427 in release 1.3) | r26, 243dea0 | met |
| coverage 90% of lines and branches | 99.8% of lines, 99.1% of branches | r26, 243dea0 | met |
| testbench on the RTL and the routed netlist | every run of the patched testbench passes on the patched RTL and on the ECO's netlist (bench, gatesim) | r26, 243dea0 | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r26, 243dea0 | met |
| hand-off views | make handoff, make check-handoff and make check-handoff-fault pass for both releases' views | r26, 243dea0 | met |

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
from a clean checkout (runs r13, r14, r16, r17, r19, r20, r23, r24, r26 and
r27); ECO 1 (release 1.4): the interface manual's revision 1, the plan and
its review, the RTL and testbench patches, the ECO stage on release 1.3's
final database, its sign-off configuration with the frozen check and its
targets, its project checks, proofs and hand-off views.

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
* sign-off's rtl check rests 67 of 56,560 compare points of the ECO's
  netlist (64 of 56,512 of release 1.3's) on random simulation rather than
  a proof; the project's own proof covers them through the synthesized
  netlist.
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
* CI took 27 min 39 s in a dry run of `bash .ci/run` on a clean checkout of
  commit df0eae4 with an empty HOME, beside the first candidate's `make
  signoff` on the same machine (40 of 40 steps passed, the ECO's among
  them). The release commit differs from it in the order in which make
  reads the ECO's rules and in documents; on a clean checkout of it the
  ECO's CI steps that need no layout (its sources, `--only
  lock,design,bench` and its synthesis) passed alone.
* Sign-off's mutant draws (seed 1 in run r26, seed 2 in a probe) took no
  mutant from the ring node's new lines. Faults planted by hand in a copy
  of the patched ring node were each caught by the patched testbench, but
  those copies were not kept as tests. The seed-2 probe left two survivors
  in release 1.3's code, ``u_slot_a.stage1_col[21]`` inverted and the row-0
  slot after an abandoned frame in the pixel input, which have no better
  test yet.
* The ECO stage's hold fix (a delay cell in front of a new end below
  0.03 ns) has never run on the release's layout, where no new end needed
  one, so it is untested there. Its growth of a cell on the extracted wires
  ran once, for one decode gate (runs r25 and r26).
* The equivalence checker ends the ECO's fault case (its netlist with the
  revision bit taken from the read of scratch) as no answer (exit 2), as it
  ends release 1.3's; the check fails either way.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, power, clock distribution, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/integration.rst | integration notes: outline and pins, hand-off views, clocks, resets, scan, power, the cell-list script |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths, runs/signoff.csv (release 1.3's rows recorded by run r23, the ECO's by run r26) and the layout, clock and ring node pictures |
| eco/ | ECO 1: the RTL and testbench patches, the ECO stage, its make rules, the patched design's description for sign-off, and the ring node picture's scripts |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, OpenSTA, Verilator, KLayout and the sign-off command `signoff`,
with sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, about 28 minutes on a clean checkout beside a `make signoff`): the function checks, coverage and mutants, the ECO's patched sources with sign-off's lock, design and bench checks on them and its synthesis, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout and timing checks on the routed design, the scan shift and four-state simulations, the equivalence proof of the routed netlist, the clock check, ECO 1's stage on the final database through detailed routing with its proofs against the patched RTL, each of the project's own checks also seen to fail on a bad input. Independent steps run side by side in lanes, with thread counts that keep the total near the machine's 15 cores |
| `make signoff` | rebuilds the design to GDS and the ECO on top of it, runs the project's own checks on both (cell list, floorplan, clock check, scan shift, four-state simulation, equivalence), `signoff run` with every check, both modes and all three corners on signoff/tideway_hog.toml and signoff/tideway_hog_eco1.toml side by side, then the power checks and the power breakdown against those runs, and `make handoff`, `make check-handoff` and `make check-handoff-fault` for both; `SIGNOFF_ARGS=--record` renews both configurations' rows of runs/signoff.csv |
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
| `make eco1-sources`, `make eco1`, `make eco1-gds` | ECO 1 (release 1.4): the patched RTL and testbench under build/eco1/, the ECO stage on release 1.3's final database, and its GDS |
| `make eco1-check-cells`, `make eco1-check-floorplan`, `make eco1-check-clocks`, `make eco1-scan-shift`, `make eco1-xcheck`, `make eco1-equiv`, `make eco1-check-power` | the project's own checks on the ECO's database, the proofs of the patched synthesis against the patched RTL and of the ECO's netlist against that synthesis, and the power aims against the ECO's sign-off run |
| `make eco1-bench-on-base`, `make eco1-equiv-fault`, `make eco1-compare-abstracts-fault` | the patched testbench on release 1.3's RTL, which must fail; the ECO proof on a netlist without its revision bit; the abstract comparison on a bad abstract |
| `make eco1-handoff`, `make eco1-check-handoff`, `make eco1-compare-abstracts`, `make eco1-image` | the ECO's hand-off views and their check, the comparison of the two abstracts' outline and pins, and the picture of the ring node's neighbourhood |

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
