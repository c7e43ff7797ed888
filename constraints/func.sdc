source /opt/signoff/sdc.tcl

# core clock
set core_period 10.0
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# ring clock
set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# scan enable
# scan_en is held low in function, so the clock gates follow their enables and every flop loads D.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [get_ports {pix_tready hist_tdata* hist_tuser* hist_tlast hist_tvalid scan_out*}]
set_load 0.020 [get_ports {ring_out_valid ring_out_data*}]

# variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The SRAM views are characterized at the typical corner only, so their delays get a 10% derate each way.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# mean clock arrival
# Port budgets count from the mean clock arrival at the registers of the corner being timed, which is 0
# before the clock tree is built. The far side's registers are taken to be clocked at that mean, so an
# input's delay adds it and an output's delay subtracts it. A session that times several corners at once names, in sdc_scene, the
# scene that these constraints are read for, so that each scene takes its own corner's mean.
if {![info exists ::sdc_scene]} {
  set ::sdc_scene ""
}
set core_arrival [mean_clock_arrival clk $::sdc_scene]
set ring_arrival [mean_clock_arrival ring_clk $::sdc_scene]

# pixel stream, 4.0 ns inside the block each way
set pixel_inputs [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast}]
set_input_delay -clock clk -max [expr {$core_arrival + $core_period - 4.0}] $pixel_inputs
set_input_delay -clock clk -min $core_arrival $pixel_inputs
set_output_delay -clock clk -max [expr {$core_period - 4.0 - $core_arrival}] [get_ports pix_tready]
set_output_delay -clock clk -min [expr {-$core_arrival}] [get_ports pix_tready]

# histogram stream, 4.5 ns inside the block each way
set histogram_outputs [get_ports {hist_tdata* hist_tuser* hist_tlast hist_tvalid}]
set_output_delay -clock clk -max [expr {$core_period - 4.5 - $core_arrival}] $histogram_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $histogram_outputs
set_input_delay -clock clk -max [expr {$core_arrival + $core_period - 4.5}] [get_ports hist_tready]
set_input_delay -clock clk -min $core_arrival [get_ports hist_tready]

# scan ports of the core chains, at the pixel budget
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max [expr {$core_arrival + $core_period - 4.0}] $core_scan_inputs
set_input_delay -clock clk -min $core_arrival $core_scan_inputs
set_output_delay -clock clk -max [expr {$core_period - 4.0 - $core_arrival}] $core_scan_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $core_scan_outputs

# configuration ring, 20 ns inside the block each way
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay -clock ring_clk -max [expr {$ring_arrival + $ring_period - 20.0}] $ring_inputs
set_input_delay -clock ring_clk -min $ring_arrival $ring_inputs
set_output_delay -clock ring_clk -max [expr {$ring_period - 20.0 - $ring_arrival}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {-$ring_arrival}] $ring_outputs

# scan chain 7 holds the ring_clk flops, so its ports are timed on ring_clk at the ring budget
set_input_delay -clock ring_clk -max [expr {$ring_arrival + $ring_period - 20.0}] [get_ports scan_in[7]]
set_input_delay -clock ring_clk -min $ring_arrival [get_ports scan_in[7]]
set_output_delay -clock ring_clk -max [expr {$ring_period - 20.0 - $ring_arrival}] [get_ports scan_out[7]]
set_output_delay -clock ring_clk -min [expr {-$ring_arrival}] [get_ports scan_out[7]]

# crossings between ring and core
# The two clocks are asynchronous, and every crossing is a request or acknowledge into a two-flop
# synchronizer or a held word behind one. A held word is taken two cycles of the far clock after the
# first stage sees the request, so a bound of one core cycle on every crossing path keeps the word
# settled when it is taken. Hold between the clocks is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their synchronizers,
# so a bound of one core cycle replaces the port budget and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets. Their setup and hold
# tables are flat across the characterized slews, so these pins are held to the design's own limit.
set_max_transition 0.75 [current_design]
