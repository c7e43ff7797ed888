source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set dir $::env(STAGE_DIR)
set ::clock_tree_built 1

# padding
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# decoupling
# Decap cells go into the free sites before the wires do, so that the router
# sees them. The drop map of a static analysis leads them to the rows where
# the current is densest (the readout, the lanes and the bank slices), and
# the amount is derived in the specification, section Power.
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY_VOLTAGE)
analyze_power_grid -net VDD -corner func_tt -source_type STRAPS
insert_decap -target_cap $::env(DECAP_TARGET_FF) -cells $::env(DECAP_CELLS)
global_connect
check_placement -verbose
set decaps 0
set decap_ff 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set index [lsearch -exact $::env(DECAP_CELLS) $master]
  if {$index >= 0} {
    incr decaps
    set decap_ff [expr {$decap_ff + [lindex $::env(DECAP_CELLS) [expr {$index + 1}]]}]
  }
}
puts [format "decap: %d cells, %.0f pF" $decaps [expr {$decap_ff / 1000}]]

# detailed route
detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
check_antennas -report_file $dir/antenna.rpt
set antennas [check_antennas]
write_stage route

# extracted parasitics
extract_scenes $dir
puts "route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# repair on the extracted wires
# Each round of repair routes the nets that it touched again and is judged on
# a fresh extraction. A round that loses is taken back, because rerouted nets
# in the readout area came out longer and cost more than the repair gained.
set repaired 0
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  lift_scan_enable
  run_hook route_repair
  read_constraints
  set repaired 1
  set violations [detailed_route_num_drvs]
  set antennas [check_antennas]
  write_stage route
  extract_scenes $dir
  puts "repaired: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
}
write_verilog $dir/tideway_hog.v

# reports
report_design_area
set summary [open $dir/route.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
puts $summary "repaired after routing: $repaired"
close $summary
puts [exec cat $dir/route.txt]
report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
report_clock_skew -setup -digits 3 > $dir/skew.rpt
report_clock_skew -hold -digits 3 >> $dir/skew.rpt
run_hook route_reports $dir
