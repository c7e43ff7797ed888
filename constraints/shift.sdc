source /opt/signoff/sdc.tcl

# tester clock
# In shift both clock ports carry the tester's 25 MHz clock, so the two clocks share one waveform and
# every path between them is timed.
set tester_period 40.0
create_clock -name clk -period $tester_period [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name ring_clk -period $tester_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# scan enable
# scan_en is held high in shift, so every scan flop loads its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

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

# scan ports
# Chains 0 to 6 hold clk flops and chain 7 the ring_clk flops, so each chain's ports are timed on its own clock.
set core_scan_inputs {}
set core_scan_outputs {}
foreach chain {0 1 2 3 4 5 6} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]

# core ports, half the tester cycle on each side
set core_inputs [concat [get_ports {pix_tdata* pix_tvalid pix_tuser pix_tlast hist_tready}] $core_scan_inputs]
set core_outputs [concat [get_ports {pix_tready hist_tdata* hist_tuser* hist_tlast hist_tvalid}] $core_scan_outputs]
set_input_delay -clock clk -max [expr {$core_arrival + $tester_period / 2}] $core_inputs
set_input_delay -clock clk -min $core_arrival $core_inputs
set_output_delay -clock clk -max [expr {$tester_period / 2 - $core_arrival}] $core_outputs
set_output_delay -clock clk -min [expr {-$core_arrival}] $core_outputs

# configuration ring, half the tester cycle on each side
set ring_inputs [concat [get_ports {ring_in_valid ring_in_data*}] $ring_scan_inputs]
set ring_outputs [concat [get_ports {ring_out_valid ring_out_data*}] $ring_scan_outputs]
set_input_delay -clock ring_clk -max [expr {$ring_arrival + $tester_period / 2}] $ring_inputs
set_input_delay -clock ring_clk -min $ring_arrival $ring_inputs
set_output_delay -clock ring_clk -max [expr {$tester_period / 2 - $ring_arrival}] $ring_outputs
set_output_delay -clock ring_clk -min [expr {-$ring_arrival}] $ring_outputs

# resets
# rst_n and ring_rst_n are asynchronous at the pins and reach only the first stage of their synchronizers,
# so a bound of one core cycle replaces the port budget and hold is not checked.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# The SRAM address and mask pins carry a 0.04 ns slew limit that no cell meets. Their setup and hold
# tables are flat across the characterized slews, so these pins are held to the design's own limit.
set_max_transition 0.75 [current_design]
