# ECO 2, ring node revision 2, on release 1.5's final database with the spare cells alone
# (Tideway-HOG specification, section Ring node revision 2)
include = "signoff/tideway_hog.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco2/synth/tideway_hog.v"
def = "build/eco2/final/tideway_hog.def"
gds = "build/eco2/final/tideway_hog.gds"

# the platform's technology LEF, which the layout is made with, then the approved cells alone
[platform]
lef = [
  "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef",
  "build/views/sky130_fd_sc_hd_restricted.lef",
]

[[corner]]
name = "ss_100C_1v60"
lib = ["build/views/sky130_fd_sc_hd__ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
lib = ["build/views/sky130_fd_sc_hd__tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/views/sky130_fd_sc_hd__ff_n40C_1v95.lib"]

# the kit's views, but for the LEFs, whose input pins carry the gate area that the router's antenna repair needs
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched into eight chains after the first global placement"

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns, the edge of its characterized range, and its setup and hold tables are flat across that range"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins, and each reaches only the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = [
  "u_ring.u_config_sender.request",
  "u_ring.u_config_receiver.acknowledge",
  "u_ring.u_status_sender.request",
  "u_ring.u_status_receiver.acknowledge",
]
reason = "the four-phase request and acknowledge of the configuration and status words, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.held", "u_ring.u_status_sender.held"]
reason = "held words, loaded only while no request is outstanding and taken by the far side on its synchronized request"

[frozen]
start = "build/final/tideway_hog.def"
keep = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_ring_02_flop_0"]
reason = "a metal-only change: every new gate and register is a spare cell that release 1.5 already places, and only metal and via layers change; the clock tree keeps its cells and places, and its one new sink is Lock, the spare flop spare_ring_02_flop_0, whose clock pin moves from its island's tie net to the nearest ring_clk leaf"

# the ECO's targets on the frozen check's figures
# (Tideway-HOG specification, section Ring node revision 2, Targets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
