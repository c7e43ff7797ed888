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

# clock nets
# Clock nets that the global route led round the crowded south edge channel
# came out at two to three times their placed length (1.1 mm for 0.45 mm of
# bounding box), with 0.47 pF of wire and a slew of 1.5 ns at ss. Each clock
# net is held to a length near its bounding box, which also routes it first.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set box_length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set_net_routing -max_length [expr {$::env(CLOCK_LENGTH_FACTOR) * $box_length + $::env(CLOCK_LENGTH_SLACK)}] \
    [get_nets [$net getName]]
  incr clock_nets
}
puts "clock nets held to their length: $clock_nets"

# global route
global_route -congestion_report_file $dir/congestion_first.rpt
estimate_parasitics -global_routing
read_constraints
puts "global route: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"

# timing on the global routes
# The repaired design is routed again from scratch. An incremental reroute
# of the crowded edge channel under the south-row macros led clock nets round
# it, by up to 0.6 ns, and left overflow there.
repair_electrical
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) {*}[run_hook route_hold_options]
detailed_placement
global_route -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $dir/congestion.rpt

# antennas
# The SRAM LEF copies carry a gate area on every input, so that nets into
# the macros are judged too. Repair keeps a margin below the ratios because
# the detailed route lengthens some nets.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
write_stage global_route

# reports
estimate_parasitics -global_routing
read_constraints
report_design_area
set summary [open $dir/global_route.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts $summary "antenna violations: [check_antennas]"
clock_arrival_summary $summary
close $summary
puts [exec cat $dir/global_route.txt]
report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/global_route_setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $dir/global_route_hold.rpt
run_hook global_route_reports $dir
