# Tideway-HOG: the targets of the specification.
kind = "block"
kit = "sky130hd"

# the first synthesis gave 53,000 cells at four lanes, the largest setting,
# which is now the planned size; the bar is twice that
cells = 106000

[limits]
# static IR drop: 3% per rail
ir_drop_pct = 3.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# signals on met1 to met4; met5 carries the chip's power straps
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# 5 mW per macro for IR analysis
[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# core clock: 100 MHz in function, 25 MHz in scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# ring clock: 25 MHz, asynchronous to the core clock in function
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# port budgets: the specification gives the block's own share of the cycle
# (pixel 4.0 ns, histogram 4.5 ns, ring 20 ns); the external delay is the
# period less that share
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["hist_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
load_ff = 20.0

# scan shift at 25 MHz: half the cycle on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# any other port timed in function gets the pixel port's budget
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["clk", "ring_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

# outline: aspect 3.5:1; the starting utilization of 55% gives 5.69 mm2,
# within the 7 mm2 ceiling, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5700000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.45
max = 3.55

# throughput: one beat per cycle at four lanes, from the workload run's
# line 'FIGURE beats_per_kcycle N'
[[goal]]
figure = "bench_beats_per_kcycle"
min = 1000
