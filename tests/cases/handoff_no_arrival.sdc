source /opt/signoff/sdc.tcl

# core clock
set core_period 10.0
create_clock -name clk -period $core_period [get_ports clk]

# pixel stream, from a register at the mean arrival
set core [at_mean_arrival clk]
set_input_delay {*}$core -max [expr {$core_period - 4.0}] [get_ports pix_tvalid]
