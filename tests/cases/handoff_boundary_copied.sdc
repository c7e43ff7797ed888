# The block's own reset bound copied onto the chip's ports, and no derate on the model's delay arcs.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
