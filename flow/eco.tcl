source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set block [ord::get_db_block]
set dir $::env(STAGE_DIR)
set ::clock_tree_built 1
read_constraints

# padding
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# extracted parasitics, each scene with the kit's rules of its own corner
proc extract_scenes {dir} {
  global slow_scenes typical_scenes fast_scenes
  foreach {rules spef scene_list} [list $::env(RC_RULES_MAX) max $slow_scenes $::env(RC_RULES_NOM) nom $typical_scenes \
    $::env(RC_RULES_MIN) min $fast_scenes] {
    extract_parasitics -ext_model_file $rules
    write_spef $dir/$spef.spef
    foreach scene $scene_list {
      read_spef -corner $scene $dir/$spef.spef
    }
  }
}

# antenna nets as OpenROAD judges them
# The router's own check counts a net's whole gate area and its driver's
# diffusion for every pin. OpenROAD's checker, which the sign-off command
# uses, judges a met4 wire into an SRAM input against the pin's own gate area
# alone, so nets that the router took as protected can fail there. Such nets
# are checked in OpenROAD from the routed DEF.
proc antenna_nets {dir name} {
  write_def $dir/$name.def
  set ::env(ANTENNA_DEF) $dir/$name.def
  set ::env(ANTENNA_REPORT) $dir/$name.rpt
  set ::env(ANTENNA_NETS) $dir/$name.nets
  exec openroad -exit -no_init flow/antenna_check.tcl >& $dir/$name.log
  file delete $dir/$name.def
  set file [open $dir/$name.nets]
  set nets [split [string trim [read $file]] \n]
  close $file
  return [lsearch -all -inline -not -exact $nets {}]
}

# rerouting
# Each failing net keeps to the layers below the SRAMs' pin layer but for the
# way into the pin, so that no long met4 wire hangs on the pin, and its wires
# are routed again.
set failing [antenna_nets $dir antenna_before]
puts "antenna nets before the ECO: [llength $failing]"
set round 0
while {[llength $failing] && $round < $::env(ANTENNA_ECO_ROUNDS)} {
  incr round
  set_net_routing -layers $::env(ANTENNA_ECO_LAYERS) [get_nets $failing]
  global_route -start_incremental
  foreach name $failing {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set failing [antenna_nets $dir antenna_round$round]
  puts "antenna nets after round $round: [llength $failing]"
}
set violations [detailed_route_num_drvs]
set antennas [check_antennas]
write_stage eco

# timing on the extracted wires
extract_scenes $dir

# reports
set summary [open $dir/eco.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts $summary "router violations: $violations"
puts $summary "antenna violations, router's check: $antennas"
puts $summary "antenna nets, OpenROAD's check: [llength $failing]"
puts $summary "ECO rounds: $round"
close $summary
puts [exec cat $dir/eco.txt]
report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
if {[llength $failing]} {
  puts "warning: [llength $failing] nets still break an antenna rule in OpenROAD's check, see $dir"
}
