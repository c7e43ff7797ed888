source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set block [ord::get_db_block]
set dir $::env(STAGE_DIR)

# padding
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
# Every port that switches meets a buffer of its own and nothing else. The
# clock ports keep their trees and scan_en the tree that placement built.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$net getSigType] in {POWER GROUND} || $name in [list clk ring_clk $::env(SCAN_ENABLE_PORT)]} {
    continue
  }
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![regexp {__(clk)?buf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set label [regsub -all {\W} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net $name -buffer_cell $::env(PORT_BUFFER) -buffer_name ${label}_buffer -net_name ${label}_buffered
  } else {
    insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${label}_buffer -net_name ${label}_buffered
  }
}

# clock gate copies
# A readout entry's gate drives 160 flops that spread across the whole gap,
# so the 32 gated trees overlapped over 2 mm and held half of all clock
# buffers. Each gate whose flops spread wider than the reach is copied, and
# every copy drives the flops of one strip, so that the gated trees stay
# local. The edge channels above the north row and below the south row are
# zones of their own: a strip that held flops both in the channel under a
# macro and beside it was wired round the macro's corner, at two to three
# times its placed length, and broke the slew limit there.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(CLOCK_GATE_REACH) * $dbu}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south_bottom inf
set north_top -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle} {
      set south_bottom [expr {min($south_bottom, [$box yMin])}]
    } else {
      set north_top [expr {max($north_top, [$box yMax])}]
    }
  }
}
proc gate_zone {y} {
  upvar south_bottom south_bottom north_top north_top
  if {$y < $south_bottom} {
    return south
  } elseif {$y > $north_top} {
    return north
  }
  return middle
}
set gate_copies 0
foreach gate [$block getInsts] {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set gated [$output getNet]
  array unset zone_loads
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      lappend zone_loads([gate_zone $load_y]) [list $load_x $iterm]
    }
  }
  set groups {}
  foreach zone [lsort [array names zone_loads]] {
    set loads [lsort -integer -index 0 $zone_loads($zone)]
    set span [expr {[lindex $loads end 0] - [lindex $loads 0 0]}]
    set strips [expr {max(1, int(ceil(double($span) / $reach)))}]
    set size [expr {int(ceil(double([llength $loads]) / $strips))}]
    for {set strip 0} {$strip < $strips} {incr strip} {
      set members [lrange $loads [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
      if {[llength $members]} {
        lappend groups $members
      }
    }
  }
  if {[llength $groups] < 2} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  set own 0
  set nearest inf
  set index 0
  foreach members $groups {
    set x 0
    set y 0
    foreach member $members {
      lassign [[[lindex $member 1] getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set distance [expr {abs($x / [llength $members] - $gate_x) + abs($y / [llength $members] - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set own $index
    }
    incr index
  }

  # the gate keeps the strip nearest to it
  set strip 0
  foreach members $groups {
    incr strip
    if {$strip - 1 == $own || [llength $members] == 0} {
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$strip"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_copy$strip"]
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach member $members {
      set iterm [lindex $member 1]
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
}

# Each gate drives its strip's flops without a tree of its own, so it is
# sized for that load.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach gate [$block getInsts] {
  if {[$gate findITerm GCLK] ne "NULL" && [$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
  }
}
global_connect
detailed_placement
puts "clock gates: $gate_copies copies"

# SRAM clock pins
# Left on the clock, the SRAM clock pins got branches of their own and were
# clocked 1.8 to 2.0 ns ahead of the flops at ss, which no read or write path
# asks for. They are taken off the clock while the trees are built, and each
# is then hung on the leaf net of the register tree nearest to it.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      set iterm [$inst findITerm $name]
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "clk"} {
        lappend sram_clock_pins $iterm
        $iterm disconnect
      }
    }
  }
}

# clock trees
# The designed distribution carries clk to its taps, and the tree builder
# grows the trees under the taps, behind the clock gates and from the ring
# clock's pin.
source flow/clock_tree.tcl
set tree_options {}
if {$::env(CTS_FROM_TAPS)} {
  set tree_nets $tap_nets
  if {$::env(CTS_GATED_TREES)} {
    foreach inst [$block getInsts] {
      set output [$inst findITerm GCLK]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend tree_nets [[$output getNet] getName]
      }
    }
  }
  lappend tree_nets ring_clk
  lappend tree_options -clk_nets $tree_nets
}
if {$::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend tree_options -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {$::env(CTS_MAX_SINK_SLEW) ne ""} {
  lappend tree_options -max_sink_slew $::env(CTS_MAX_SINK_SLEW)
}
if {[llength $tree_cells]} {
  set_dont_touch [get_cells [lmap inst $tree_cells {$inst getName}]]
}
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -apply_ndr $::env(CTS_NDR) \
  {*}$tree_options \
  {*}[run_hook cts_options]

# leaf nets of the clk tree, gated ones aside
set leaf_nets {}
set front [list [$block findNet clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {__(clk)?buf_\d+$} [$master getName]]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$master findMTerm SCD] ne "NULL"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaf_nets $net
    }
  }
  set front $next
}
foreach iterm $sram_clock_pins {
  set pin [$iterm getBBox]
  set nearest inf
  foreach net $leaf_nets {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [[$driver getInst] getLocation] x y
        set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
        if {$distance < $nearest} {
          set nearest $distance
          set chosen $net
        }
      }
    }
  }
  $iterm connect $chosen
  puts [format "%s/%s on %s, %.0f um from its driver" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$chosen getName] [expr {$nearest / double($dbu)}]]
}
set ::clock_tree_built 1
estimate_parasitics -placement

# ring tree delay
# In shift the tester drives both clock ports with one clock, so the paths
# between the domains are timed there. Clock buffers in front of the ring
# tree's root delay the whole tree to the mean arrival of the core tree, and
# these paths then need no hold cells.
set ring_net [$block findNet ring_clk]
set ring_root [[lindex [$ring_net getITerms] 0] getInst]
lassign [$ring_root getLocation] root_x root_y
set delay_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set core_arrival [mean_clock_arrival clk func_ss]
set gap [expr {$core_arrival - [mean_clock_arrival ring_clk func_ss]}]
set step 0.0
set delay_cells {}
while {$gap > $step / 2} {
  lappend delay_cells [insert_buffer -net ring_clk -buffer_cell $::env(RING_DELAY_CELL) -location $delay_location \
    -buffer_name ring_clock_delay -net_name ring_clock_delay]
  estimate_parasitics -placement
  set left [expr {$core_arrival - [mean_clock_arrival ring_clk func_ss]}]
  set step [expr {$gap - $left}]
  set gap $left
  if {$step <= 0} {
    error "a ring clock delay cell gained nothing"
  }
}
set_dont_touch $delay_cells
puts [format "ring tree: %d delay cells, %.3f ns from the core tree's mean arrival" [llength $delay_cells] $gap]

# port delays from the tree
# The constraints are read again with the tree in place, so that every port
# delay counts from the mean clock arrival at the registers.
read_constraints
estimate_parasitics -placement
puts "tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns before repair"
report_clock_skew -setup -digits 3 > $dir/skew_tree.rpt

# timing repair
repair_electrical
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) {*}[run_hook hold_options]
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]

# legalization
detailed_placement
check_placement -verbose
write_stage cts

# reports
estimate_parasitics -placement
report_design_area
report_cts -out_file $dir/cts.rpt
report_clock_skew -setup -digits 3 > $dir/skew.rpt
report_clock_skew -hold -digits 3 >> $dir/skew.rpt

# insertion delay at the slow corner
set insertion [open $dir/insertion_delay.txt w]
puts $insertion "# mean clock arrival at the registers and at the SRAM clock pins (ns), scene func_ss"
foreach clock {clk ring_clk} {
  puts $insertion [format "%-8s %.3f" $clock [mean_clock_arrival $clock func_ss]]
}
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach name {clk0 clk1} {
      set pin [get_pins [$inst getName]/$name]
      lappend macro_arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
  }
}
set macro_arrivals [lsort -real $macro_arrivals]
puts $insertion [format "%d SRAM clock pins from %.3f to %.3f" [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end]]
close $insertion
report_clock_latency -scenes func_ss -digits 3 >> $dir/insertion_delay.txt

set summary [open $dir/summary.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts $summary "hold repair cells: $hold_cells"
close $summary
puts [exec cat $dir/summary.txt]

report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
run_hook cts_reports $dir
