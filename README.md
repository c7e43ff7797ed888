# Tideway-HOG

Tideway-HOG computes histograms of oriented gradients over a luma stream for
the object classifier of a camera SoC. It takes four 8-bit pixels a beat on
an AXI4-Stream port at 100 MHz (400 Mpixel/s, a 1080p stream at 120 frame/s)
and returns one 144-bit beat of nine 16-bit orientation bins for every 8x8
cell, with trilinear interpolation over bins and cells. A configuration ring
on its own 25 MHz clock sets the frame geometry and the enable and reads the
status. The block is one flat level in sky130A's sky130_fd_sc_hd, restricted
to the approved cell list, with twelve OpenRAM macros.

![Placed layout: slot A banks and the line buffers in the north row, slot B banks in the south row, lanes, crossbar and readout in the band and the south gap](runs/placed.png)

The picture is the placed design of run r01 (commit 3354b22).

## Status

The design is **not signed off**. The RTL, the testbench and the flow
through placement are complete; the clock trees, the scan chains' stitching,
routing, the GDS and a whole sign-off run are still open. Figures come from
the runs in runs/ at the commit named; the sign-off command's pending list
(signoff/pending) holds every item not met yet.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.330 ns, TNS 0 at placement, ideal clocks | r01, 3354b22 | met at placement; not signed off |
| hold at ff with 0.05 ns uncertainty | not measured: no clock tree yet | | open |
| ring clock 25 MHz, asynchronous | constrained, crossings bounded; early check passes | r01, 3354b22 | met at placement |
| modes func and shift | both constraint sets pass the early check | r01, 3354b22 | met at placement |
| eight full-scan chains | every flop is a scan flop; chains not stitched yet | r01, 3354b22 | open |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) | constrained from the mean clock arrival; sdc check passes | r01, 3354b22 | open until timed on the routed design |
| static IR drop 3% per rail | not measured | | open |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan and placement checkpoints | r01, 3354b22 | met so far |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r05, 3354b22 | met |
| outline at most 7 mm2, aspect 3.45 to 3.55 | 5.68 mm2, aspect 3.500 | r01, 3354b22 | met |
| starting utilization 55% | 55.1% at the floorplan, 59.4% placed | r01, 3354b22 | met |
| about 85,000 cells (LANES 2 to 4) | 52,901 cells at LANES = 4 | r01, 3354b22 | LANES = 4 |
| coverage 90% of lines and branches | 100% of lines, 99.4% of branches | r05, 3354b22 | met |
| testbench on the synthesized and placed netlists, random starts | every run passes | r05, 3354b22 | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r05, 3354b22 | met |
| placed netlist equal to the RTL | proved, with scan_en held at 0 | r01, 3354b22 | met |
| routing, antennas, DRC, LVS, power | not reached | | open |

Closed: the specification, interface manual and review table; the two
protocol models (`make model`); the bit-exact reference model; the whole
RTL at full size; the testbench (twelve runs) and the lane bench; the
cell-list script and its checker; the constraints for both modes; synthesis,
floorplan, scan swap and placement, with the floorplan check and the
equivalence check in CI.

Open: LANES = 2 is not implemented; scan stitching and the scan shift
simulation; the four-state simulation; clock trees, hold repair, routing,
GDS and the whole sign-off run; the figures that depend on them. The RTL is
not frozen yet.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs and a record of each run that decided something |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, Verilator, KLayout and the sign-off command `signoff`, with
sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): the function checks, mutants, the flow at full size through placement, the cell-list and floorplan checks, the early sign-off run and the equivalence check |
| `make bench` | every run of the top-level testbench in Verilator |
| `make lane-bench` | the lane unit bench |
| `make model` | the two Murphi protocol models (outside CI) |
| `make views` | the restricted Liberty and LEF views of the approved cell list |
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow's stages, each writing its checkpoint under build/ |
