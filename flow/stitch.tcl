set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set buffer_pattern {__(clk|buf)?(buf|inv|dlygate4sd[12])_\d+$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The source of a net through buffers and inverters: a port name, an output
# pin of another cell, or nothing.
proc source_of {net} {
  global buffer_pattern
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp $buffer_pattern [[$inst getMaster] getName]]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# clock port of a flop, through buffers and clock gates
proc clock_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  while 1 {
    set found [source_of $net]
    if {[lindex $found 0] eq "port"} {
      return [lindex $found 1]
    }
    if {[lindex $found 0] ne "pin"} {
      return ""
    }
    set gate [[lindex $found 1] getInst]
    if {![regexp {__sdlclkp_} [[$gate getMaster] getName]]} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# Hilbert index of a point on a grid of 2^order by 2^order, from (0, 0) to
# (2^order - 1, 0)
proc hilbert {order x y} {
  set index 0
  for {set size [expr {1 << ($order - 1)}]} {$size > 0} {set size [expr {$size >> 1}]} {
    set right [expr {($x & $size) > 0}]
    set up [expr {($y & $size) > 0}]
    incr index [expr {$size * $size * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - ($x & ($size - 1))}]
        set y [expr {$size - 1 - ($y & ($size - 1))}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# scan flops by clock, the spares aside
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__sdfxtp_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [clock_of $inst]
  if {$clock ni $chain_clocks} {
    error "scan flop [$inst getName] is clocked from '$clock', which no chain takes"
  }
  dict lappend flops $clock $inst
}

# synchronizer first stages
# A first stage takes D from a flop of the other clock or from a reset pin,
# through buffers at most.
set reset_levels {}
foreach entry $::env(SCAN_RESETS) {
  lassign [split $entry =] port level
  dict set reset_levels $port $level
}
set first_stages {}
foreach clock [dict keys $flops] {
  foreach inst [dict get $flops $clock] {
    lassign [source_of [[$inst findITerm D] getNet]] kind where
    if {$kind eq "port" && [dict exists $reset_levels $where]} {
      lappend first_stages [$inst getName]
    } elseif {$kind eq "pin" && [[$where getMTerm] getName] eq "Q"
        && [regexp {^sky130_fd_sc_hd__sdfxtp_} [[[$where getInst] getMaster] getName]]
        && [clock_of [$where getInst]] ne $clock} {
      lappend first_stages [$inst getName]
    }
  }
}

# flops that the reset sets
# The reset pins are held at their asserted levels and the timer's logic
# simulation is stepped one clock edge at a time. A flop whose D is then
# constant holds that value from the next edge on. Only the flops set within
# the minimum reset length give a known scan output once the reset has acted.
dict for {port level} $reset_levels {
  set_case_analysis $level [get_ports $port]
}
set reset_values {}
for {set edge 0} {$edge < $::env(SCAN_RESET_CYCLES)} {incr edge} {
  set settled {}
  foreach inst [concat {*}[dict values $flops]] {
    set name [$inst getName]
    if {![dict exists $reset_values $name]} {
      set value [sta::pin_sim_logic_value [get_pins $name/D]]
      if {$value in {0 1}} {
        lappend settled $name $value
      }
    }
  }
  foreach {name value} $settled {
    dict set reset_values $name $value
    set_case_analysis $value [get_pins $name/Q]
  }
}
dict for {name value} $reset_values {
  unset_case_analysis [get_pins $name/Q]
}
unset_case_analysis [get_ports [dict keys $reset_levels]]

# Flops in the order of a walk over their bounding box. The box is cut into
# near-square tiles, each walked by a Hilbert curve, so the walk runs east
# along the south edge of the box, or with flip west along its north edge,
# and consecutive flops stay close.
proc walk {points flip} {
  if {[llength $points] == 0} {
    return {}
  }
  set order 6
  set cells [expr {1 << $order}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]
  set tiles [expr {max(1, int(round(double($width) / $height)))}]
  set tile_width [expr {double($width) / $tiles}]
  set keyed {}
  foreach point $points {
    lassign $point x y inst
    set x [expr {$x - $left}]
    set y [expr {$y - $bottom}]
    if {$flip} {
      set x [expr {$width - $x}]
      set y [expr {$height - $y}]
    }
    set tile [expr {min($tiles - 1, int($x / $tile_width))}]
    set column [expr {min($cells - 1, int(($x - $tile * $tile_width) * $cells / $tile_width))}]
    set row [expr {min($cells - 1, $y * $cells / $height)}]
    lappend keyed [list [expr {$tile * $cells * $cells + [hilbert $order $column $row]}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# chains by location
# The flops of a clock are cut by height into one strip for each of its
# chains. A chain runs east through the north half of its strip and back west
# through the south half, so both of its ends lie at the west edge beside the
# scan ports and no port path crosses the die.
set chains {}
foreach clock [dict keys $flops] {
  set points {}
  foreach inst [dict get $flops $clock] {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  set points [lsort -integer -index 1 $points]
  set indices [lsearch -all -exact $chain_clocks $clock]
  set count [llength $points]
  set share [llength $indices]
  for {set part 0} {$part < $share} {incr part} {
    set strip [lrange $points [expr {$part * $count / $share}] [expr {($part + 1) * $count / $share - 1}]]
    set middle [expr {[llength $strip] / 2}]
    set chain [walk [lrange $strip $middle end] 0]
    lappend chain {*}[walk [lrange $strip 0 [expr {$middle - 1}]] 1]
    dict set chains [lindex $indices $part] $chain
  }
}

# chain ends
# A chain ends on a flop that the reset sets, so that its scan output is
# known in function mode, and never on a first stage, whose output the
# crossing check allows to reach the second stage alone. The last flop trades
# places with the nearest such flop of its clock that ends no other chain.
set moved {}
set ends {}
foreach index [lsort -integer [dict keys $chains]] {
  set last [lindex [dict get $chains $index] end]
  set end [$last getBBox]
  set best {}
  set best_distance 0
  dict for {other chain} $chains {
    if {[lindex $chain_clocks $other] ne [lindex $chain_clocks $index]} {
      continue
    }
    for {set position 0} {$position < [llength $chain]} {incr position} {
      set name [[lindex $chain $position] getName]
      if {$name in $first_stages || $name in $ends || ![dict exists $reset_values $name]} {
        continue
      }
      set box [[lindex $chain $position] getBBox]
      set distance [expr {abs([$box xMin] - [$end xMin]) + abs([$box yMin] - [$end yMin])}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $other $position]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no flop that the reset sets is left to end chain $index"
  }
  lassign $best other position
  set chain [dict get $chains $other]
  set found [lindex $chain $position]
  dict set chains $other [lreplace $chain $position $position $last]
  set chain [dict get $chains $index]
  dict set chains $index [lreplace $chain end end $found]
  lappend ends [$found getName]
  dict set moved $index [expr {$best_distance / $dbu}]
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  if {![dict exists $chains $index] || [llength [dict get $chains $index]] == 0} {
    error "chain $index ([lindex $chain_clocks $index]) has no flops"
  }
}

# stitching
set ties {}
set report {}
foreach index [lsort -integer [dict keys $chains]] {
  set chain [dict get $chains $index]
  set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
  set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no port $::env(SCAN_IN_PORT)\[$index\] or $::env(SCAN_OUT_PORT)\[$index\]"
  }

  set previous [$scan_in getNet]
  set wire 0.0
  set last_box ""
  foreach flop $chain {
    set pin [$flop findITerm SCD]
    $pin disconnect
    $pin connect $previous
    set previous [[$flop findITerm Q] getNet]
    set box [$flop getBBox]
    if {$last_box ne ""} {
      set wire [expr {$wire + (abs([$box xMin] - [$last_box xMin]) + abs([$box yMin] - [$last_box yMin])) / $dbu}]
    }
    set last_box $box
  }

  # The RTL ties each scan output low through a buffer. The buffer now takes
  # the last flop instead, and the tie cell goes once nothing reads it.
  set driver [driver_of [$scan_out getNet]]
  if {$driver eq "" || ![regexp $buffer_pattern [[[$driver getInst] getMaster] getName]]} {
    error "$::env(SCAN_OUT_PORT)\[$index\] has no buffer to take the chain"
  }
  set input [[$driver getInst] findITerm A]
  set tie [driver_of [$input getNet]]
  if {$tie eq "" || ![regexp {__conb_} [[[$tie getInst] getMaster] getName]]} {
    error "$::env(SCAN_OUT_PORT)\[$index\] is not tied by the RTL"
  }
  lappend ties [$tie getInst]
  $input disconnect
  $input connect $previous

  lappend report [format "%-5d %-9s %6d %9.0f  %s  %s" $index [lindex $chain_clocks $index] [llength $chain] \
    $wire [string map {\\ {}} [[lindex $chain 0] getName]] [string map {\\ {}} [[lindex $chain end] getName]]]
}

# unread tie cells
foreach tie [lsort -unique $ties] {
  set nets {}
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set read 0
  foreach net $nets {
    incr read [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  }
  if {$read == 0} {
    odb::dbInst_destroy $tie
    foreach net $nets {
      odb::dbNet_destroy $net
    }
  }
}

# chain report
set file [open $::env(STAGE_DIR)/scan_chains.rpt w]
puts $file [format "%-5s %-9s %6s %9s  %s" chain clock flops "wire um" "first and last flop"]
puts $file [join $report \n]
puts $file ""
puts $file "synchronizer first stages, kept off the chain ends:"
foreach name [lsort $first_stages] {
  foreach index [lsort -integer [dict keys $chains]] {
    set chain [dict get $chains $index]
    set position [lsearch -exact [lmap flop $chain {$flop getName}] $name]
    if {$position >= 0} {
      puts $file [format "  %-60s chain %d, flop %d of %d" [string map {\\ {}} $name] $index \
        [expr {$position + 1}] [llength $chain]]
    }
  }
}
puts $file ""
puts $file "last flops, set by the reset:"
foreach index [lsort -integer [dict keys $chains]] {
  set last [[lindex [dict get $chains $index] end] getName]
  puts $file [format "  chain %d: %s, %s after the reset, moved %.0f um" $index \
    [string map {\\ {}} $last] [dict get $reset_values $last] [dict get $moved $index]]
}
close $file
puts "scan: [dict size $chains] chains stitched, [llength $first_stages] synchronizer first stages off the chain ends"
foreach line $report {
  puts "scan: $line"
}
