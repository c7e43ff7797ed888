source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set block [ord::get_db_block]
set dir $::env(STAGE_DIR)
set ::clock_tree_built 1

# padding
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# last violations
# The routed repair leaves a few long data nets over the slew limit and a few
# hold ends below its margin. A general repair on the routed design cost
# 0.46 ns of setup, because its legalization moved the readout's cells, so
# these are mended cell by cell: the driver of each net over the slew limit
# at the slow scenes grows within its family, and each end whose hold at the
# typical or fast scenes is below ECO_HOLD_MARGIN gets a delay cell in front
# of it where setup has room for one. Only changed and new cells may move,
# and only their nets are routed again.
proc slew_pins {report} {
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

proc larger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__(?:buf|clkbuf|inv|clkinv))_(\d+)$} [$master getName] -> family drive]} {
    return NULL
  }
  foreach size {2 4 6 8} {
    if {$size > $drive} {
      set larger [[ord::get_db] findMaster ${family}_$size]
      if {$larger ne "NULL" && [lsearch -exact $::approved ${family}_$size] >= 0} {
        return $larger
      }
    }
  }
  return NULL
}

set file [open $::env(APPROVED_CELLS)]
set ::approved [split [string trim [read $file]] \n]
close $file

extract_scenes $dir
global_route -start_incremental
set changed {}
set rerouted {}
set buffers 0

# Sign-off read slews up to 3% above this stage's reading, so nets are
# judged here against a target below the constraints' limit.
set_scene [lindex $slow_scenes 0]
foreach scene $scenes {
  set_mode $scene
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
}
set_scene [lindex $slow_scenes 0]
report_check_types -max_slew -violators > $dir/slew_before.rpt
foreach pin_name [slew_pins $dir/slew_before.rpt] {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq ""} {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {$inst in $changed} {
    continue
  }
  set larger [larger_master [$inst getMaster]]
  if {$larger eq "NULL" && $::env(ECO_SLEW_BUFFER) eq ""} {
    # The driver is as large as its family goes: the net is routed again,
    # held to a length near its bounding box, as the clock nets are.
    set db_net [$block findNet [get_full_name $net]]
    set xs {}
    set ys {}
    foreach iterm [$db_net getITerms] {
      set box [[$iterm getInst] getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
    set box_length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double([$block getDbUnitsPerMicron])}]
    set limit [expr {$::env(CLOCK_LENGTH_FACTOR) * $box_length + $::env(CLOCK_LENGTH_SLACK)}]
    set_net_routing -max_length $limit $net
    lappend rerouted $db_net
    lappend changed $inst
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) can't grow; its net [$db_net getName] is routed again within [format %.0f $limit] um"
    continue
  }
  if {$larger eq "NULL"} {
    # The driver is as large as the family goes: a buffer halfway to the
    # farthest load takes over the far half of the wire.
    set driver_x [[$inst getBBox] xCenter]
    set driver_y [[$inst getBBox] yCenter]
    set far_x $driver_x
    set far_y $driver_y
    set far 0
    foreach iterm [[$block findNet [get_full_name $net]] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xCenter] - $driver_x) + abs([$box yCenter] - $driver_y)}]
        if {$distance > $far} {
          set far $distance
          set far_x [$box xCenter]
          set far_y [$box yCenter]
        }
      }
    }
    set dbu [$block getDbUnitsPerMicron]
    set middle [list [expr {($driver_x + $far_x) / 2.0 / $dbu}] [expr {($driver_y + $far_y) / 2.0 / $dbu}]]
    set cell [insert_buffer -net [get_full_name $net] -buffer_cell $::env(ECO_SLEW_BUFFER) -location $middle \
      -buffer_name eco_slew -net_name eco_slew]
    if {[catch {$cell getName} cell_name]} {
      set cell_name [get_full_name $cell]
    }
    puts "eco: [$inst getName] drives $pin_name from the largest cell of its family: $cell_name at $middle"
    lappend changed $inst [$block findInst $cell_name]
    incr buffers
    continue
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$larger getName] for the slew at $pin_name"
  replace_cell [$inst getName] [$larger getName]
  lappend changed $inst
}

set delay_cells 0
foreach scene [concat $fast_scenes $typical_scenes] {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    set end [get_property $path endpoint]
    set end_name [get_full_name $end]
    if {[info exists delayed($end_name)]} {
      continue
    }
    set setup_path [lindex [find_timing_paths -to $end -path_delay max -scenes $slow_scenes] 0]
    set setup [expr {$setup_path eq "" ? -inf : [get_property $setup_path slack]}]
    if {$setup >= $::env(ECO_DELAY_SETUP_ROOM)} {
      set delay_cell $::env(ECO_DELAY_CELL)
    } elseif {$setup >= $::env(ECO_HOLD_BUFFER_SETUP_ROOM)} {
      set delay_cell $::env(ECO_HOLD_BUFFER)
    } else {
      puts "eco: no room for a delay cell at $end_name (setup [format %.3f $setup] ns)"
      continue
    }
    set cell [insert_buffer -load_pins $end -buffer_cell $delay_cell -buffer_name eco_hold -net_name eco_hold]
    puts "eco: delay cell before $end_name (hold [format %.3f [get_property $path slack]] ns in $scene)"
    set delayed($end_name) 1
    if {[catch {$cell getName} cell_name]} {
      set cell_name [get_full_name $cell]
    }
    lappend changed [$block findInst $cell_name]
    incr delay_cells
  }
}

read_constraints

# legalization of the changed and new cells alone
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $dir/eco_drc_last.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
puts "eco: [expr {[llength $changed] - [llength $rerouted] - $delay_cells - 2 * $buffers}] cells grown, [llength $rerouted] nets routed again, $buffers buffers, $delay_cells delay cells"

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

# clock leaves after the reroutes
# The reroutes round the changed cells can lead a clock leaf net the long
# way: a leaf of three registers went from 28 to 68 fF of wire, and their
# clock slew from 0.18 to 0.35 ns at ss (trials 4 to 7 of the power
# recovery). The driver of each clock net whose register or macro clock
# pins see more than ECO_CLOCK_SLEW at the slow scene grows within its
# family, and its nets are routed again.
extract_scenes $dir
set_scene [lindex $slow_scenes 0]
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
    continue
  }
  set worst 0.0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && ([$master findMTerm SCD] ne "NULL" || [$master isBlock])} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  set larger [larger_master [[$driver getInst] getMaster]]
  if {$worst > $::env(ECO_CLOCK_SLEW) && $larger ne "NULL"} {
    puts "eco: [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] -> [$larger getName] for [format %.3f $worst] ns of clock slew"
    replace_cell [[$driver getInst] getName] [$larger getName]
    lappend leaves [$driver getInst]
  }
}
if {[llength $leaves]} {
  global_route -start_incremental
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $leaves && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach inst $leaves {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc_clock.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
puts "eco: [llength $leaves] clock leaves grown"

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
