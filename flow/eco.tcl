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

# room for the changed cells
# Decap cells fill the free pieces of the rows before routing. In the lane
# regions, whose cells must stay inside them, no piece was then left wide
# enough for a delay cell, and a legalization with every other cell locked
# stopped there (run r21). Within ECO_DECAP_CLEARANCE of a new or resized
# cell, in its row and the rows next to it, decap cells are removed and
# ordinary logic cells are left free to give way. Clock cells, cells kept
# from the repairs and taps stay locked.
proc make_room {cells clearance_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clearance [expr {$clearance_um * $dbu}]
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set removed 0
  set removed_ff 0.0
  set free {}
  foreach cell $cells {
    set box [$cell getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    foreach row [dict keys $rows] {
      if {$row < [$box yMin] - 1.5 * $height || $row > [$box yMax] + 0.5 * $height} {
        continue
      }
      set kept {}
      foreach inst [dict get $rows $row] {
        set inst_box [$inst getBBox]
        if {$inst in $cells || [$inst_box xMax] <= [$box xMin] - $clearance || [$inst_box xMin] >= [$box xMax] + $clearance} {
          lappend kept $inst
          continue
        }
        set master [[$inst getMaster] getName]
        set index [lsearch -exact $::env(DECAP_CELLS) $master]
        if {$index >= 0} {
          set removed_ff [expr {$removed_ff + [lindex $::env(DECAP_CELLS) [expr {$index + 1}]]}]
          odb::dbInst_destroy $inst
          incr removed
          continue
        }
        lappend kept $inst
        if {[$inst isDoNotTouch] || [string match *tap* $master] || $inst in $free} {
          continue
        }
        set clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {!$clock} {
          lappend free $inst
        }
      }
      dict set rows $row $kept
    }
  }
  puts [format "eco: %d decap cells (%.1f pF) removed and %d logic cells left free within %.0f um of %d cells" \
    $removed [expr {$removed_ff / 1000}] [llength $free] $clearance_um [llength $cells]]
  return $free
}

# legalization of the given cells, with the logic beside them free to give
# way, and every other cell locked; returns the cells that moved
# A lane register can have only registers and clock cells around it, which
# stay locked, so no room is found (review finding M2). A failed
# legalization is tried again with the clearance widened, and then with the
# failing delay cells as the smaller hold buffer. Moves are held to
# ECO_MAX_DISPLACEMENT where legality allows, because a freed cell once went
# 82 um (finding M3).
proc legalize {cells} {
  set dir $::env(STAGE_DIR)
  set before {}
  set attempts {}
  foreach scale $::env(ECO_CLEARANCE_STEPS) {
    lappend attempts [expr {$scale * $::env(ECO_DECAP_CLEARANCE)}]
  }
  lappend attempts hold_buffer
  set clearance [lindex $attempts 0]
  foreach attempt $attempts {
    if {$attempt eq "hold_buffer"} {
      foreach name $failed {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] eq $::env(ECO_DELAY_CELL)} {
          replace_cell $name $::env(ECO_HOLD_BUFFER)
          puts "eco: $name takes $::env(ECO_HOLD_BUFFER) for want of room"
        }
      }
    } else {
      set clearance $attempt
    }
    foreach inst [make_room $cells $clearance] {
      if {![dict exists $before $inst]} {
        dict set before $inst [$inst getLocation]
      }
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {$inst ni $cells && ![dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    file delete $dir/eco_place_failed.rpt
    set status [catch {detailed_placement -max_displacement $::env(ECO_MAX_DISPLACEMENT) \
      -report_file_name $dir/eco_place_failed.rpt} message]
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    if {!$status} {
      break
    }
    set failed {}
    if {[file exists $dir/eco_place_failed.rpt]} {
      set file [open $dir/eco_place_failed.rpt]
      set failed [regexp -all -inline {"type": "inst", "name": "([^"]+)"} [read $file]]
      close $file
      set failed [lmap {match name} $failed {set name}]
    }
    puts "eco: legalization failed within [format %.0f $clearance] um ($message): [join $failed {, }]"
  }
  if {$status} {
    error "eco: no legal place for [join $failed {, }] ($message)"
  }
  set moved $cells
  dict for {inst location} $before {
    lassign $location x0 y0
    lassign [$inst getLocation] x1 y1
    if {$x0 != $x1 || $y0 != $y1} {
      lappend moved $inst
      puts [format "eco: %s gave way, %.1f um" [$inst getName] \
        [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
  }
  puts "eco: [llength $cells] cells placed, [expr {[llength $moved] - [llength $cells]}] cells beside them moved"
  return $moved
}

# legalization of the changed and new cells
set grown [llength $changed]
set changed [legalize $changed]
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
puts "eco: [expr {$grown - [llength $rerouted] - $delay_cells - 2 * $buffers}] cells grown, [llength $rerouted] nets routed again, $buffers buffers, $delay_cells delay cells"

# antenna nets as OpenROAD judges them
# The router's own check counts a net's whole gate area and its driver's
# diffusion for every pin. OpenROAD's checker, which the sign-off command
# uses, judges a met4 wire into an SRAM input against the pin's own gate area
# alone, so nets that the router took as protected can fail there. Such nets
# are checked in OpenROAD from the routed DEF.
proc antenna_nets {dir name {tech_lef ""}} {
  write_def $dir/$name.def
  set ::env(ANTENNA_TECH_LEF) [expr {$tech_lef eq "" ? $::env(FLOW_TECH_LEF) : $tech_lef}]
  set ::env(ANTENNA_DEF) $dir/$name.def
  set ::env(ANTENNA_REPORT) $dir/$name.rpt
  set ::env(ANTENNA_NETS) $dir/$name.nets
  set ::env(ANTENNA_PINS) $dir/$name.pins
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
# are routed again. A long vertical run then goes on met2, whose side area
# is less than half of met4's for the same length. Returns the nets that
# still fail and the rounds taken.
proc reroute_antenna_nets {dir pass} {
  set block [ord::get_db_block]
  set failing [antenna_nets $dir antenna_${pass}]
  puts "antenna nets at the $pass check: [llength $failing]"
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
    detailed_route -output_drc $dir/eco_drc_antenna_${pass}_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    set failing [antenna_nets $dir antenna_${pass}_round$round]
    puts "antenna nets after round $round of the $pass check: [llength $failing]"
  }
  return [list $failing $round]
}
lassign [reroute_antenna_nets $dir first] failing first_rounds

# clock leaves after the reroutes
# The reroutes round the changed cells can lead a clock leaf net the long
# way: a leaf of three registers went from 28 to 68 fF of wire, and their
# clock slew from 0.18 to 0.35 ns at ss (trials 4 to 7 of the power
# recovery). The driver of each clock net whose register or macro clock
# pins see more than ECO_CLOCK_SLEW at the slow scene grows within its
# family, and its nets are routed again. A driver that is already the
# largest clock buffer gets a copy on its input net, which takes the half of
# the sinks farthest from it, as in the clock tree stage. The pass runs
# again after the macro and port register passes, whose reroutes took a
# crossbar leaf of five sinks, driven by a clkbuf_8, to 0.216 ns at ss
# (run r34).
proc grow_clock_leaves {dir pass} {
  extract_scenes $dir
  set_scene [lindex $::slow_scenes 0]
  set block [ord::get_db_block]
  set leaves {}
  set split_nets {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set worst 0.0
    set sinks {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master findMTerm SCD] ne "NULL" || [$master isBlock])} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        lappend sinks $iterm
      }
    }
    if {$worst <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    set leaf [$driver getInst]
    set larger [larger_master [$leaf getMaster]]
    if {$larger ne "NULL"} {
      puts "eco: [$leaf getName] [[$leaf getMaster] getName] -> [$larger getName] for [format %.3f $worst] ns of clock slew"
      replace_cell [$leaf getName] [$larger getName]
      lappend leaves $leaf
      continue
    }
    if {![regexp {__clkbuf_\d+$} [[$leaf getMaster] getName]] || [llength $sinks] < 2} {
      puts "eco: [$leaf getName] [[$leaf getMaster] getName] keeps [format %.3f $worst] ns of clock slew"
      continue
    }

    # copy of the leaf for its farther half
    lassign [$leaf getLocation] leaf_x leaf_y
    set ranked {}
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm]
    }
    set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
    set copy [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_eco_copy"]
    [$copy findITerm A] connect [[$leaf findITerm A] getNet]
    set copy_net [odb::dbNet_create $block "[$net getName]_eco_copy"]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 1]
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend leaves $copy
    lappend split_nets $net
    puts "eco: [$leaf getName] copied for [format %.3f $worst] ns of clock slew, [llength $far] of [llength $sinks] sinks moved to [$copy getName]"
  }
  if {[llength $leaves]} {
    global_connect
    global_route -start_incremental
    foreach net $split_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach inst [legalize $leaves] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $dir/eco_drc_clock_$pass.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  }
  puts "eco: [llength $leaves] clock leaves grown or copied"
  return [llength $leaves]
}
set grown_leaves [grow_clock_leaves $dir first]

# macro branches on the routed design
# Routing moved single SRAM clock pins by up to 0.49 ns against the
# registers' mean from the tree stage's estimate (run r22, trial B), past
# the clock check's 0.4 ns at ss. Each pin further than ECO_MACRO_WINDOW
# from the mean on the extracted wires is mended at its gate: an early gate
# gets a clock buffer in front of it, and a late gate takes its clock from
# the net above its driver where that is a clock buffer. The old and new
# clock nets are routed again.
if {$grown_leaves} {
  extract_scenes $dir
}
set_scene [lindex $slow_scenes 0]
set macro_gate [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set mean [mean_clock_arrival clk func_ss]

set mended {}
set rerouted_nets {}
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $macro_gate || [set pin [macro_pin $gate]] eq "NULL"} {
    continue
  }
  set offset [expr {[pin_arrival $pin] - $mean}]
  if {abs($offset) <= $::env(ECO_MACRO_WINDOW)} {
    continue
  }
  set clock_input [$gate findITerm CLK]
  set net [$clock_input getNet]
  set gate_cell [get_cells [$gate getName]]
  unset_dont_touch $gate_cell
  if {$offset < 0} {
    lassign [$gate getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set pad [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $::env(MACRO_CLOCK_PAD) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_pad -net_name macro_clock_pad]
    if {[catch {$pad getName} pad_name]} {
      set pad_name [get_full_name $pad]
    }
    set pad [$block findInst $pad_name]
    [$clock_input getNet] setSigType CLOCK
    set_dont_touch [get_cells $pad_name]
    lappend mended $pad
    lappend rerouted_nets $net [$clock_input getNet]
    puts [format "eco: %s/%s %+.3f ns from the mean at ss, a clock buffer in front of its gate" \
      [[$pin getInst] getName] [[$pin getMTerm] getName] $offset]
  } else {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      set upper [[[$driver getInst] findITerm A] getNet]
      $clock_input disconnect
      $clock_input connect $upper
      lappend rerouted_nets $net $upper
      puts [format "eco: %s/%s %+.3f ns from the mean at ss, its gate taken a level up" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] $offset]
    } else {
      puts [format "eco: %s/%s %+.3f ns from the mean at ss, no level above its gate's driver" \
        [[$pin getInst] getName] [[$pin getMTerm] getName] $offset]
    }
  }
  set_dont_touch $gate_cell
}

if {[llength $rerouted_nets]} {
  global_route -start_incremental
  if {[llength $mended]} {
    foreach inst [legalize $mended] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend rerouted_nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $rerouted_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc_macro.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}
puts "eco: [llength $mended] clock buffers in front of macro gates, [llength [lsort -unique $rerouted_nets]] nets routed again"

# port registers on the routed design
# Routing moved a leaf of the pixel input's registers 0.25 ns later than
# the tree stage's estimate, and a register on a port path to +0.469 ns
# from the mean at ss, past the clock check's 0.4 ns (run r29). Every
# port register is measured first on the extracted wires, because a moved
# pin spoils the extraction of its nets for the ones after it. A leaf that
# holds a register later than ECO_PORT_WINDOW is then taken a level up as
# a whole, its buffer fed from the net above its own input, so that no
# register gets a new wire. An early register gets a clock buffer in front
# of it. They are measured after the macro gates' mend, on a new
# extraction, because a gate taken a level up loads the nets above the
# leaves.
extract_scenes $dir
set_scene [lindex $slow_scenes 0]
set mean [mean_clock_arrival clk func_ss]
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $::env(PORT_CLOCK_UNBUDGETED)} {
    lappend inputs $port
  }
}
set port_cells [lsort -unique [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]]
set late_leaves {}
set early {}
foreach cell $port_cells {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} {
    error "eco: no instance [get_full_name $cell] in the database"
  }
  set clock_input [$inst findITerm CLK]
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
    continue
  }
  if {[catch {pin_arrival $clock_input} arrival]} {
    continue
  }
  set offset [expr {$arrival - $mean}]
  if {$offset > $::env(ECO_PORT_WINDOW)} {
    dict set late_leaves [$clock_input getNet] [list $inst $offset]
  } elseif {$offset < -$::env(ECO_PORT_WINDOW)} {
    lappend early $inst $offset
  }
}

set port_moves 0
set mended {}
set rerouted_nets {}
dict for {leaf latest} $late_leaves {
  lassign $latest inst offset
  set driver [$leaf getFirstOutput]
  set moved 0
  if {$driver ne "NULL" && [regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set parent [$input getNet]
    set above [$parent getFirstOutput]
    if {$above ne "NULL" && [regexp {__clkbuf_\d+$} [[[$above getInst] getMaster] getName]]} {
      set grandparent [[[$above getInst] findITerm A] getNet]
      $input disconnect
      $input connect $grandparent
      lappend rerouted_nets $parent $grandparent
      incr port_moves
      set moved 1
      puts [format "eco: port register %s %+.3f ns from the mean at ss, leaf %s taken a level up" \
        [$inst getName] $offset [$leaf getName]]
    }
  }
  if {!$moved} {
    puts [format "eco: port register %s %+.3f ns from the mean at ss, no level above its leaf" [$inst getName] $offset]
  }
}
foreach {inst offset} $early {
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  set clock_input [$inst findITerm CLK]
  set net [$clock_input getNet]
  set pad [insert_buffer -load_pins [get_pins [get_full_name [get_cells [$inst getName]]]/CLK] \
    -buffer_cell $::env(MACRO_CLOCK_PAD) -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_clock_pad -net_name port_clock_pad]
  if {[catch {$pad getName} pad_name]} {
    set pad_name [get_full_name $pad]
  }
  set pad [$block findInst $pad_name]
  [$clock_input getNet] setSigType CLOCK
  set_dont_touch [get_cells $pad_name]
  lappend mended $pad
  lappend rerouted_nets $net [$clock_input getNet]
  incr port_moves
  puts [format "eco: port register %s %+.3f ns from the mean at ss, a clock buffer in front of it" [$inst getName] $offset]
}
puts "eco: [llength $port_cells] port registers, [dict size $late_leaves] late leaves and [expr {[llength $early] / 2}] early registers, $port_moves mended"

if {[llength $rerouted_nets]} {
  global_route -start_incremental
  if {[llength $mended]} {
    foreach inst [legalize $mended] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend rerouted_nets [$iterm getNet]
        }
      }
    }
  }
  foreach net [lsort -unique $rerouted_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $dir/eco_drc_port.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
}

grow_clock_leaves $dir last

# slew after the clock passes
# The reroutes round the clock passes can lead a data net the long way: the
# leaf copies of run r35 took two crossbar nets to 0.77 and 0.92 ns of slew
# at ss, over the constraints' 0.75 ns. Each net over ECO_SLEW_TARGET then
# has its driver grown within its family, or else is routed again within a
# length near its bounding box, as in the first pass. The pass runs again
# after the antenna margin's diodes, whose legalization and reroutes took a
# net to 0.81 ns (run r40).
proc repair_late_slew {dir pass} {
  set block [ord::get_db_block]
  extract_scenes $dir
  foreach scene $::scenes {
    set_mode $scene
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  }
  set_scene [lindex $::slow_scenes 0]
  report_check_types -max_slew -violators > $dir/slew_$pass.rpt
  set late_grown {}
  set late_nets {}
  foreach pin_name [slew_pins $dir/slew_$pass.rpt] {
    set net [get_nets -of_objects [get_pins $pin_name]]
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set db_net [$block findNet [get_full_name $net]]
    if {$inst in $late_grown || $db_net in $late_nets} {
      continue
    }
    set larger [larger_master [$inst getMaster]]
    if {$larger ne "NULL"} {
      puts "eco: [$inst getName] [[$inst getMaster] getName] -> [$larger getName] for the slew at $pin_name"
      replace_cell [$inst getName] [$larger getName]
      lappend late_grown $inst
      continue
    }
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
    lappend late_nets $db_net
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) can't grow; its net [$db_net getName] is routed again within [format %.0f $limit] um"
  }
  if {[llength $late_grown] || [llength $late_nets]} {
    global_route -start_incremental
    if {[llength $late_grown]} {
      foreach inst [legalize $late_grown] {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend late_nets [$iterm getNet]
          }
        }
      }
    }
    foreach net [lsort -unique $late_nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $dir/eco_drc_slew_$pass.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  }
  puts "eco: [llength $late_grown] cells grown and [llength $late_nets] nets routed again for slew, $pass pass"
}
repair_late_slew $dir after

# antennas on the final wires
# The clock and slew passes route nets again after the first antenna check,
# so every net is judged once more on the wires that the stage writes.
lassign [reroute_antenna_nets $dir last] failing last_rounds

# antenna margin
# Measured on the GDS, with the gates that the cells draw, a clock net into a
# clkbuf_4 read 1% above OpenROAD's ratio, so a pin that passes narrowly by
# the LEF can still fail there. OpenROAD's check runs again against the
# technology LEF's ratios less ANTENNA_ECO_MARGIN percent, each pin that it
# names gets a diode beside it, placed as the other new cells, and the nets
# of the diodes and of the cells that gave way are routed again.
proc margin_tech_lef {path} {
  set scale [expr {1.0 - $::env(ANTENNA_ECO_MARGIN) / 100.0}]
  set file [open $::env(FLOW_TECH_LEF)]
  set lines {}
  set scaled 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*ANTENNA\w*RATIO\s} $line]} {
      # a PWL table scales its ratios and keeps its diffusion areas
      set table [string match *PWL* $line]
      set count 0
      set words {}
      foreach word [regexp -all -inline {\S+} $line] {
        if {[string is double -strict $word]} {
          incr count
          if {!$table || $count % 2 == 0} {
            set word [format %.6g [expr {$word * $scale}]]
          }
        }
        lappend words $word
      }
      set line "  [join $words { }]"
      incr scaled
    }
    lappend lines $line
  }
  close $file
  if {$scaled == 0} {
    error "no antenna ratio in $::env(FLOW_TECH_LEF)"
  }
  set out [open $path w]
  puts $out [join $lines \n]
  close $out
}

proc margin_diodes {dir round} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
  set file [open $dir/antenna_margin_$round.pins]
  set lines [split [string trim [read $file]] \n]
  close $file
  set diodes {}
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    # split, not list parsing, keeps the backslashes of escaped names
    lassign [split $line " "] net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "eco: no pin $inst_name/$pin_name on net $net_name"
    }
    set box [[$inst findITerm $pin_name] getBBox]
    set name "antenna_margin_${round}_[llength $diodes]"
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [$box xCenter] [$box yCenter]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
  }
  return $diodes
}

margin_tech_lef $dir/antenna_margin.tlef
set margin_diodes 0
set round 0
set margin_nets [antenna_nets $dir antenna_margin_$round $dir/antenna_margin.tlef]
puts "antenna nets within $::env(ANTENNA_ECO_MARGIN)% of a limit: [llength $margin_nets]"
while {[llength $margin_nets] && $round < $::env(ANTENNA_ECO_ROUNDS)} {
  set diodes [margin_diodes $dir $round]
  incr margin_diodes [llength $diodes]
  global_connect
  global_route -start_incremental
  foreach inst [legalize $diodes] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  incr round
  detailed_route -output_drc $dir/eco_drc_antenna_margin_$round.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  set margin_nets [antenna_nets $dir antenna_margin_$round $dir/antenna_margin.tlef]
  puts "antenna nets within $::env(ANTENNA_ECO_MARGIN)% of a limit after round $round: [llength $margin_nets]"
}
puts "eco: $margin_diodes diodes for the antenna margin in $round rounds, [llength $margin_nets] nets still within it"

# slew and antennas after the margin
repair_late_slew $dir antenna
lassign [reroute_antenna_nets $dir final] failing final_rounds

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
puts $summary "antenna nets, OpenROAD's check on the final wires: [llength $failing]"
puts $summary "antenna rerouting rounds: $first_rounds first, $last_rounds last, $final_rounds final"
puts $summary "antenna nets within the margin of $::env(ANTENNA_ECO_MARGIN)%: [llength $margin_nets], after $margin_diodes diodes in $round rounds"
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
