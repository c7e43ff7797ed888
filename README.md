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

The picture is the routed design of run r10 (commit 5feaf4f), without the
power grid.

## Status

The design is **signed off**: run r10, `make signoff` on a clean checkout of
commit 5feaf4f, ended with **SIGNOFF PASS** (29 checks passed; frozen,
rebuilt, levels, faults and record not applicable, the last because that run
wrote runs/signoff.csv), and every project check in it passed. The pending
list is empty.

Figures come from the runs in runs/ at the commit named; the sign-off
command's pending list (signoff/pending) holds every item not met.

| Target (specification) | Measured | Run, commit | State |
|---|---|---|---|
| core clock 100 MHz at ss, 1.60 V, 100 C, setup uncertainty 0.3 ns | setup WNS +0.354 ns, TNS 0, routed and extracted | r10, 5feaf4f | met |
| hold at every corner with 0.05 ns uncertainty | hold WNS +0.001 ns (ff; +0.047 at tt, +0.214 at ss) | r10, 5feaf4f | met |
| ring clock 25 MHz, asynchronous | crossings structure-checked, every crossing path bounded | r10, 5feaf4f | met |
| modes func and shift | both timed at all three corners | r10, 5feaf4f | met |
| eight full-scan chains, ring_clk flops alone in chain 7 | 7 chains of 2,602 to 2,603 clk flops and one of 106 ring_clk flops; a pattern shifted through each chain of the routed netlist | r10, 5feaf4f | met |
| port budgets (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns) from the mean clock arrival | timed on the routed design; port registers within 0.33 ns of the mean arrival (at most 0.5) | r10, 5feaf4f | met |
| clock insertion delay given to integration | clk 6.27 ns at ss, 3.43 at tt, 2.20 at ff (specification, section Budgets) | r10, 5feaf4f | given |
| slew, capacitance and fanout limits | none over at any corner or mode | r10, 5feaf4f | met |
| static IR drop 3% per rail | 0.05%, static, with the supplies held ideal at the block's met5 pin shapes | r10, 5feaf4f | met |
| power | 241 mW at tt over the workload (macros 110 mW), against the plan's estimate of 150 mW | r10, 5feaf4f | power check passes; over the estimate |
| no instance outside the approved cell list | none in the synthesis, floorplan, scan, placement, tree, routing, ECO and final checkpoints | r10, 5feaf4f | met |
| routing on met1 to met4, antennas, DRC, LVS | 0 router violations, no antenna violation, DRC clean, LVS clean (SRAMs as the kit's black boxes) | r10, 5feaf4f | met |
| routed netlist equal to the RTL | sign-off's equiv and rtl checks; the project's eqcheck proof RTL to synthesized to routed | r10, 5feaf4f | met |
| throughput: 1,000 beats per 1,000 cycles at four lanes | 1,000 (workload run) | r10, 5feaf4f | met |
| outline at most 7 mm2, aspect 3.45 to 3.55 | 5.69 mm2, aspect 3.500 | r10, 5feaf4f | met |
| starting utilization 55% | 55.1% at the floorplan, 60.7% routed | r10, 5feaf4f | met |
| about 85,000 cells (LANES 2 to 4) | 52,993 synthesized cells at LANES = 4, the largest setting | r10, 5feaf4f | LANES = 4; the estimate of 85,000 is not reached |
| coverage 90% of lines and branches | 100% of lines, 99.4% of branches | r10, 5feaf4f | met |
| testbench on the RTL and the routed netlist | every run passes (bench, gatesim) | r10, 5feaf4f | met |
| mutants 85% of 30 and 70% of 20 in control | 30 of 30, 20 of 20 | r10, 5feaf4f | met |

Closed: the specification, interface manual and review table; the two
protocol models (`make model`); the bit-exact reference model; the whole
RTL at full size; the testbench (twelve runs) and the lane bench; the
cell-list script and its checker; the constraints for both modes; the flow
from synthesis through floorplan, scan, placement, clock trees, routing,
the ECO stage, fill and GDS; the scan shift and four-state simulations;
`make signoff` from a clean checkout (runs r08, r09 and r10).

Open: LANES = 2 is not implemented (the top stops at elaboration for any
value but 4). The 24 SRAM clock pins are not balanced with the flops: they
are clocked 1.8 to 2.0 ns before the flops' mean arrival at ss, and timing
is met at every corner with that skew.

The RTL is **frozen** at commit 9584516 (the readout's one-hot read
pointer, the last change that a report called for). From then on an RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

Known weaknesses, listed and left alone:

* Against the synthesized netlist, the equivalence checker ends a swapped
  pair of outputs in the layout netlist as no answer (exit 2) rather than a
  difference; the check fails either way (`make equiv-fault`).
* The flow's own timing reads input hold at ff up to 0.07 ns better than
  sign-off, whose constraints take the mean clock arrival from a register of
  the fast corner; the ECO stage pads such inputs to 0.1 ns, and run r10's
  hold slack at ff is +0.001 ns.
* Clock slew at the registers is 149 ps against a limit of 150 ps.
* sign-off's rtl check rests 61 of 56,416 compare points (lane vote
  products) on random simulation rather than a proof; the project's own
  proof covers them through the synthesized netlist.
* The SRAM timing and power rest on the macros' typical-only views.

## Documents

| Document | Contents |
|---|---|
| doc/specification.rst | the specification: data path, arithmetic, schedule, slots, ring, floorplan, budgets |
| doc/interface.rst | ports, registers and the outcome wherever requests meet |
| doc/units.rst | the contract between the units |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| runs/ | the table of runs, a record of each run that decided something, the sign-off excerpts and worst paths of runs r07 to r10 (written by scripts/run_excerpts.py), runs/signoff.csv (recorded by the sign-off command in run r10) and the layout picture |
| tools/README.rst | the tools, their versions and the step each runs |

## Build and test

The tools that the project needs are on the machine: the synthesis, place
and route, simulation and equivalence tools named in tools/README.rst,
OpenROAD, Verilator, KLayout and the sign-off command `signoff`, with
sky130A in `$PDK_ROOT`. Debian's `rumur` runs the protocol models.

| Command | What it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`, about 30 minutes): the function checks, coverage and mutants, the flow at full size through routing and the ECO stage, the cell-list and floorplan checks, the early sign-off run on the placement, the sign-off command's layout checks on the routed design, the scan shift and four-state simulations and the equivalence proof of the routed netlist, each of the project's own checks also seen to fail on a bad input |
| `make signoff` | rebuilds the design to GDS, runs the project's own checks (cell list on every checkpoint, floorplan, scan shift, four-state simulation, equivalence) and then `signoff run signoff/tideway_hog.toml` with every check, both modes and all three corners; `SIGNOFF_ARGS=--record` renews runs/signoff.csv (about an hour) |
| `make bench` | every run of the top-level testbench in Verilator |
| `make lane-bench` | the lane unit bench |
| `make model` | the two Murphi protocol models (outside CI) |
| `make views` | the restricted Liberty and LEF views of the approved cell list |
| `make synth`, `make floorplan`, `make scan`, `make place` | the flow's stages through placement, each writing its checkpoint under build/ |
| `make cts`, `make global_route`, `make route`, `make eco`, `make finish`, `make gds` | the clock trees and hold repair, global and detailed routing with the routed repair, the ECO stage (antennas as OpenROAD judges them, the last slew and hold violations), fill and the final views, the GDS and the layout picture |
| `make check-cells`, `make check-floorplan`, `make scan-shift`, `make xcheck`, `make equiv` | the project's own checks on the last checkpoint |

`make all` builds the GDS. Every result is rebuilt from the committed
files; build/ holds nothing that is committed.
