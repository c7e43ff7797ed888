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
# The buffers are kept from the repairs, which took the one on ring_rst_n
# out in run r12 and left the port on a flop.
set port_buffers {}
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
  if {!$buffered} {
    set label [regsub -all {\W} $name _]
    if {[$bterm getIoType] eq "INPUT"} {
      insert_buffer -net $name -buffer_cell $::env(PORT_BUFFER) -buffer_name ${label}_buffer -net_name ${label}_buffered
    } else {
      insert_buffer -load_pins [get_ports $name] -buffer_cell $::env(PORT_BUFFER) -buffer_name ${label}_buffer -net_name ${label}_buffered
    }
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend port_buffers [get_cells [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]]
  }
}
set_dont_touch $port_buffers
puts "port buffers: [llength $port_buffers] kept from the repairs"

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
global_connect
detailed_placement
puts "clock gates: $gate_copies copies"

# macro clock gates
# A gate that clocks a macro port drives that pin alone, from outside the
# macro's keep-out, and the weakest gate left 0.232 ns of slew at ss there
# (trial 1 of the power recovery). Each such gate takes the strongest
# approved clock gate and is kept from the repairs, which sized all 24 back
# down to spare load on their enables (trial 2).
set macro_gate [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
set macro_gates {}
foreach gate [$block getInsts] {
  if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} {
    continue
  }
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      $gate swapMaster $macro_gate
      lappend macro_gates [get_cells [string map {[ \\[ ] \\]} [$gate getName]]]
      break
    }
  }
}
puts "macro clock gates: [llength $macro_gates] sized to $::env(MACRO_CLOCK_GATE) and kept"

# macro clock gates at their pins
# Placement leaves each macro gate beside the logic of its enable, up to
# 560 um from its pin and often across the macro from it, and the tree
# builder then drove the pin through a buffer in the channel between (run
# r21). Each gate goes to the rows just outside the keep-out at its pin's
# edge, level with the pin, and drives the pin with a few microns of wire.
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set moved 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $macro_gate} {
    continue
  }
  set pin [macro_pin $gate]
  if {$pin eq "NULL"} {
    continue
  }
  set pin_box [$pin getBBox]
  set macro_box [[$pin getInst] getBBox]
  set pin_x [$pin_box xCenter]
  set pin_y [$pin_box yCenter]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  set x [expr {$pin_x - $width / 2}]
  set y [expr {$pin_y - $height / 2}]
  set edges [list \
    [list [expr {$pin_y - [$macro_box yMin]}] $x [expr {[$macro_box yMin] - $halo - $height}]] \
    [list [expr {[$macro_box yMax] - $pin_y}] $x [expr {[$macro_box yMax] + $halo}]] \
    [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMin] - $halo - $width}] $y] \
    [list [expr {[$macro_box xMax] - $pin_x}] [expr {[$macro_box xMax] + $halo}] $y]]
  lassign [lindex [lsort -real -index 0 $edges] 0] -> x y
  $gate setLocation [expr {round($x)}] [expr {round($y)}]
  $gate setPlacementStatus PLACED
  incr moved
}
detailed_placement
foreach gate [$block getInsts] {
  if {[$gate getMaster] eq $macro_gate && [set pin [macro_pin $gate]] ne "NULL"} {
    set box [$pin getBBox]
    lassign [$gate getLocation] x y
    puts [format "macro gate %s: %.1f um from %s/%s" [$gate getName] \
      [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($dbu)}] [[$pin getInst] getName] [[$pin getMTerm] getName]]
  }
}
puts "macro clock gates: $moved placed at their pins"

# macro gates off the clock net
# With the gates at their pins, some beyond the last register, the tree
# builder clustered the whole tree into smaller leaves: 4,494 clock buffers
# against 3,112 (run r22, trial A). The gates' clock inputs are therefore
# left off the clock net while the tree is built, and each gate is hung on
# the built tree below.
foreach gate [$block getInsts] {
  if {[$gate getMaster] eq $macro_gate && [macro_pin $gate] ne "NULL"} {
    [$gate findITerm CLK] disconnect
  }
}
set_dont_touch $macro_gates

# clock trees
# One tree per clock, built from its pin. The SRAM clock pins are sinks of
# the same tree as the flops, so the macros are clocked with the registers
# that read and write them.
clock_tree_synthesis \
  -buf_list $::env(CTS_BUFFERS) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -apply_ndr $::env(CTS_NDR) \
  {*}[run_hook cts_options]
set ::clock_tree_built 1
estimate_parasitics -placement

# leaf slew
# The tree builder leaves a few leaves at up to 0.25 ns of slew at ss, just
# inside the sign-off limit at tt. Building the whole tree to a lower slew
# took a quarter more clock buffers and cost the readout's read path 0.6 ns
# of setup at global route (run r11), so only the leaves whose sinks see more
# than CLOCK_LEAF_SLEW at ss are driven harder: a smaller clock buffer grows
# to the largest approved one, and one that is already the largest gets a
# copy on the same input net, which takes the half of the sinks farthest
# from it.
set largest [[ord::get_db] findMaster $::env(CLOCK_LEAF_CELL)]
set grown 0
set copied 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {__(clkbuf|sdlclkp)_\d+$} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL" && ![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend sinks $iterm
  }
  if {$worst <= $::env(CLOCK_LEAF_SLEW)} {
    continue
  }
  set leaf [$driver getInst]

  # a clock gate that drives registers itself grows to the strongest gate,
  # which the repairs then keep
  if {[regexp {__sdlclkp_} [[$leaf getMaster] getName]]} {
    if {[$leaf getMaster] ne $macro_gate} {
      $leaf swapMaster $macro_gate
      set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$leaf getName]]]
      incr grown
    }
    continue
  }
  if {[$leaf getMaster] ne $largest} {
    $leaf swapMaster $largest
    incr grown
    continue
  }

  # a leaf with one sink, such as the buffer under a macro's clock gate,
  # has no half to give away
  if {[llength $sinks] < 2} {
    continue
  }
  lassign [$leaf getLocation] leaf_x leaf_y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $iterm]
  }
  set far [lrange [lsort -real -index 0 $ranked] [expr {[llength $ranked] / 2}] end]
  set copy [odb::dbInst_create $block $largest "[$leaf getName]_copy"]
  [$copy findITerm A] connect [[$leaf findITerm A] getNet]
  set copy_net [odb::dbNet_create $block "[$net getName]_copy"]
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
  incr copied
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "leaf slew: $grown leaves grown, $copied leaves copied"

# macro branches
# A clock buffer that the tree builder hangs below a macro gate, with the pin
# as its only load, is taken out, so that the gate beside the pin drives it.
# The builder balances the gates' branches coarsely (the line buffer's write
# ports came 0.58 ns late at ss, run r19), so each pin is then brought within
# MACRO_CLOCK_WINDOW of the registers' mean arrival at ss: its gate takes
# its clock from the tap within MACRO_CLOCK_REACH (or among the nearest few,
# where the reach holds too few) that suits its own delay best, and a pin
# that is still early gets a clock buffer in front of its gate.
set unbuffered 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $macro_gate} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {__clkbuf_\d+$} [[$buffer getMaster] getName]]} {
    continue
  }
  set below [[$buffer findITerm X] getNet]
  set pins {}
  foreach iterm [$below getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [lindex $pins 0]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $below
  $pin connect $gated
  incr unbuffered
}
estimate_parasitics -placement
puts "macro branches: $unbuffered buffers below a macro gate taken out"


# taps: the nets of the ungated clk tree, traced from the port through clock
# buffers alone, so that no gate takes a clock that another gate has stopped
set taps {}
set front [list [$block findNet clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    set leaf 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {__clkbuf_\d+$} [$master getName]]} {
        lappend next [[[$iterm getInst] findITerm X] getNet]
      } elseif {[$iterm isInputSignal] && [$master findMTerm SCD] ne "NULL"} {
        set leaf 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [[$driver getInst] getLocation] x y
      lappend taps [list $net $x $y [pin_arrival $driver] $leaf]
    }
  }
  set front $next
}
puts "macro branches: [llength $taps] nets of the ungated clk tree"

set mean [mean_clock_arrival clk func_ss]
set window $::env(MACRO_CLOCK_WINDOW)
set reach [expr {$::env(MACRO_CLOCK_REACH) * $dbu}]
set retapped 0
set pads {}
unset_dont_touch $macro_gates
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $macro_gate || [set pin [macro_pin $gate]] eq "NULL"} {
    continue
  }
  set clock_input [$gate findITerm CLK]
  set hung 0
  if {[$clock_input getNet] eq "NULL"} {
    lassign [$gate getLocation] gate_x gate_y
    set nearest {}
    foreach tap $taps {
      lassign $tap net x y
      lappend nearest [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net]
    }
    $clock_input connect [lindex [lsort -real -index 0 $nearest] 0 1]
    estimate_parasitics -placement
    set hung 1
  }
  set offset [expr {[pin_arrival $pin] - $mean}]
  set first $offset

  # the gate takes its clock from the tap whose arrival, with the gate's own
  # delay to the pin, comes nearest the mean; a net that drives registers
  # counts MACRO_CLOCK_LEAF_PENALTY worse, because the gate's wire adds to
  # their slew
  if {$hung || abs($offset) > $window} {
    set own [expr {[pin_arrival $pin] - [pin_arrival $clock_input]}]
    lassign [$gate getLocation] gate_x gate_y
    set near {}
    foreach tap $taps {
      lassign $tap net x y arrival leaf
      lappend near [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $net $arrival $leaf]
    }
    set near [lsort -real -index 0 $near]
    set ranked {}
    set index 0
    foreach tap $near {
      lassign $tap distance net arrival leaf
      if {$distance > $reach && $index >= 2 * $::env(MACRO_CLOCK_TRIES)} {
        break
      }
      lappend ranked [list [expr {abs($arrival + $own - $mean) + $leaf * $::env(MACRO_CLOCK_LEAF_PENALTY)}] $distance $net]
      incr index
    }
    set best [list $offset [$clock_input getNet]]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$::env(MACRO_CLOCK_TRIES) - 1}]] {
      set net [lindex $candidate 2]
      $clock_input disconnect
      $clock_input connect $net
      estimate_parasitics -placement
      set tried [expr {[pin_arrival $pin] - $mean}]
      puts [format "  tap %s, %.0f um away: %+.3f ns" [$net getName] [expr {[lindex $candidate 1] / double($dbu)}] $tried]
      if {abs($tried) < abs([lindex $best 0])} {
        set best [list $tried $net]
      }
      if {abs($tried) <= $window} {
        break
      }
    }
    $clock_input disconnect
    $clock_input connect [lindex $best 1]
    estimate_parasitics -placement
    set offset [lindex $best 0]
    incr retapped
  }

  # an early pin takes up to two clock buffers in front of its gate
  for {set step 0} {$step < 2 && $offset < -$window} {incr step} {
    lassign [$gate getLocation] x y
    set pad [insert_buffer -load_pins [get_pins [$gate getName]/CLK] -buffer_cell $::env(MACRO_CLOCK_PAD) \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name macro_clock_pad -net_name macro_clock_pad]
    [$clock_input getNet] setSigType CLOCK
    lappend pads $pad
    estimate_parasitics -placement
    set offset [expr {[pin_arrival $pin] - $mean}]
  }
  puts [format "macro branch %s/%s: %+.3f ns from the mean at ss, %+.3f ns at the first tap" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $offset $first]
}
set_dont_touch [concat $macro_gates $pads]
global_connect
detailed_placement
estimate_parasitics -placement
puts "macro branches: $retapped gates placed on a tap, [llength $pads] clock buffers in front of gates"

# ring tree delay
# In shift the tester drives both clock ports with one clock, so the paths
# between the domains are timed there. Clock buffers in front of the ring
# tree's root delay the whole tree to the mean arrival of the core tree, and
# these paths then need no hold cells. The target leads the core tree's
# estimate by RING_DELAY_LEAD, because routing speeds the long core tree up
# and slows the string of co-placed delay cells down.
set ring_net [$block findNet ring_clk]
set ring_root [[lindex [$ring_net getITerms] 0] getInst]
lassign [$ring_root getLocation] root_x root_y
set delay_location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
set core_arrival [expr {[mean_clock_arrival clk func_ss] - $::env(RING_DELAY_LEAD)}]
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
read_constraints
report_design_area
report_cts -out_file $dir/cts.rpt
report_clock_skew -setup -digits 3 > $dir/skew.rpt
report_clock_skew -hold -digits 3 >> $dir/skew.rpt

# insertion delay at the slow corner
set insertion [open $dir/insertion_delay.txt w]
puts $insertion "# mean clock arrival at the registers (ns), scene func_ss"
foreach clock {clk ring_clk} {
  puts $insertion [format "%-8s %.3f" $clock [mean_clock_arrival $clock func_ss]]
}
close $insertion
report_clock_latency -scenes func_ss -digits 3 >> $dir/insertion_delay.txt

set summary [open $dir/summary.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  tns %8.3f ns  hold %7.3f ns" $scene \
    [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
puts $summary "hold repair cells: $hold_cells"
clock_arrival_summary $summary
close $summary
puts [exec cat $dir/summary.txt]

report_checks -path_delay max -scenes $slow_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/setup.rpt
report_checks -path_delay min -scenes $fast_scenes -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt
run_hook cts_reports $dir
