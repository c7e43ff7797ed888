set_thread_count $::env(READOUT_THREADS)

# layout and parasitics of one corner
foreach lib $::env(READOUT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(READOUT_DB)
read_spef $::env(READOUT_SPEF)

# mode func with the built trees
set ::clock_tree_built 1
source $::env(READOUT_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set scene [sta::cmd_scene]

proc ns {value} {
  format %.3f $value
}

proc plain {name} {
  string map {\\ {}} $name
}

proc arrival {name} {
  set pin [get_pins $name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "$name has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  expr {[$wire getLength] / $::dbu}
}

# input capacitance of a master's pin in pF, from the corner's views
proc pin_cap {master pin} {
  global pin_caps
  set key $master/$pin
  if {![info exists pin_caps($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "no view of $key"
    }
    set pin_caps($key) [get_property $lib_pin capacitance]
  }
  return $pin_caps($key)
}

# clk tree from the port
# Each net records its driver cell, the cells that it feeds and the sinks
# that it clocks. Clock gates pass the clock from CLK to GCLK, antenna
# diodes are ignored, and every other load is a register or SRAM clock pin.
set entry_pattern {^u_readout\.g_entry\[(\d+)\]\.u_gate\.u_cell(_copy\d+)?$}
set port_net [[$block findBTerm clk] getNet]
set nets [list $port_net]
set net_driver($port_net) ""
set buffers 0
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  set net_cells($net) {}
  set net_sinks($net) {}
  set net_sink_cap($net) 0.0
  set net_input_cap($net) 0.0
  set net_gate_cap($net) 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "DIODE"} {
      continue
    }
    if {[regexp {__(clk)?(buf|inv)_\d+$} $master]} {
      set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
      incr buffers
    } elseif {[regexp {__sdlclkp_\d+$} $master] && $pin eq "CLK"} {
      set output [$inst findITerm GCLK]
      if {[regexp $entry_pattern [plain [$inst getName]]]} {
        set net_gate_cap($net) [expr {$net_gate_cap($net) + [pin_cap $master $pin]}]
      }
    } else {
      lappend net_sinks($net) $iterm
      set net_sink_cap($net) [expr {$net_sink_cap($net) + [pin_cap $master $pin]}]
      continue
    }
    set net_input_cap($net) [expr {$net_input_cap($net) + [pin_cap $master $pin]}]
    set out_net [$output getNet]
    if {$out_net eq "NULL"} {
      error "[plain [$inst getName]] passes the clock to no net"
    }
    lappend net_cells($net) $inst
    set cell_output($inst) $out_net
    set net_driver($out_net) $inst
    lappend nets $out_net
  }
}

# entry gates and their subtrees
# A net belongs to the subtree of the entry gate above it, or else to the
# feed when every register below it is an entry register, or else to the
# rest of the tree.
set gates {}
foreach net [lreverse $nets] {
  set below_entry($net) [expr {[llength $net_sinks($net)] > 0}]
  set below_other($net) 0
  foreach iterm $net_sinks($net) {
    if {![regexp {^u_readout\.g_entry\[\d+\]\.entry_data} [plain [[$iterm getInst] getName]]]} {
      set below_other($net) 1
    }
  }
  foreach inst $net_cells($net) {
    set out_net $cell_output($inst)
    set below_entry($net) [expr {$below_entry($net) || $below_entry($out_net)}]
    set below_other($net) [expr {$below_other($net) || $below_other($out_net)}]
  }
}
foreach net $nets {
  set driver $net_driver($net)
  if {$driver ne "" && [regexp $entry_pattern [plain [$driver getName]]]} {
    set group($net) gated
    set owner($net) $driver
    lappend gates $driver
  } elseif {$driver ne "" && [info exists owner_of_cell($driver)]} {
    set group($net) gated
    set owner($net) $owner_of_cell($driver)
  } elseif {$below_entry($net) && !$below_other($net)} {
    set group($net) feed
  } else {
    set group($net) rest
  }
  if {[info exists owner($net)]} {
    foreach inst $net_cells($net) {
      set owner_of_cell($inst) $owner($net)
    }
  }
}
if {![llength $gates]} {
  error "no readout entry gate found on clk"
}

# arrivals at the registers
set register_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
  if {![get_property $master is_memory] && ![get_property $master is_macro]} {
    set name [get_full_name $pin]
    set time [arrival $name]
    set register_time($name) $time
    lappend register_arrivals [list $time $name]
  }
}
set register_arrivals [lsort -real -index 0 $register_arrivals]

# figures of each gate's subtree
foreach gate $gates {
  set gate_registers($gate) {}
  set gate_buffers($gate) 0
  set gate_wire($gate) 0.0
}
foreach net $nets {
  if {$group($net) ne "gated"} {
    continue
  }
  set gate $owner($net)
  set gate_wire($gate) [expr {$gate_wire($gate) + [wire_um $net]}]
  foreach inst $net_cells($net) {
    incr gate_buffers($gate)
  }
  foreach iterm $net_sinks($net) {
    lappend gate_registers($gate) [$iterm getInst]
  }
}

set report [open $::env(READOUT_REPORT) w]
puts $report "# corner $::env(READOUT_CORNER), clk tree of $::env(READOUT_DB) with $::env(READOUT_SPEF)"
puts $report "# arrivals at the registers and at the gate's clock input in ns, midway between early and late"
puts $report [format "%-5s %-8s %9s %27s %7s %8s %8s %6s %6s %6s %6s" \
  entry copy registers "box x0 y0 x1 y1 (um)" buffers wire_um gate_ns least mean most spread]
set entry_rows {}
foreach gate [lsort -command {apply {{a b} {
  regexp $::entry_pattern [plain [$a getName]] -> entry_a copy_a
  regexp $::entry_pattern [plain [$b getName]] -> entry_b copy_b
  if {$entry_a != $entry_b} {
    return [expr {$entry_a - $entry_b}]
  }
  string compare $copy_a $copy_b
}}} $gates] {
  regexp $entry_pattern [plain [$gate getName]] -> entry copy
  set copy [expr {$copy eq "" ? "gate" : [string range $copy 1 end]}]
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set times {}
  foreach inst $gate_registers($gate) {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set name [plain [$inst getName]]/CLK
    if {![info exists register_time($name)]} {
      error "$name is not a register of clk"
    }
    lappend times $register_time($name)
  }
  if {![llength $times]} {
    error "[plain [$gate getName]] clocks no register"
  }
  set least [tcl::mathfunc::min {*}$times]
  set most [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set gate_time [arrival [plain [$gate getName]]/CLK]
  puts $report [format "%-5d %-8s %9d %6.0f %6.0f %6.0f %6.0f %7d %8.0f %8.3f %6.3f %6.3f %6.3f %6.3f" \
    $entry $copy [llength $times] [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    $gate_buffers($gate) $gate_wire($gate) $gate_time $least $mean $most [expr {$most - $least}]]
  dict lappend entry_rows $entry [list [llength $times] $gate_buffers($gate) $gate_wire($gate) $least $most \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# each entry, all its copies together
puts $report ""
puts $report [format "%-5s %6s %9s %27s %7s %8s %6s %6s %6s" \
  entry gates registers "box x0 y0 x1 y1 (um)" buffers wire_um least most spread]
dict for {entry rows} $entry_rows {
  set count 0
  set buffer_sum 0
  set wire_sum 0.0
  set least inf
  set most -inf
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach row $rows {
    lassign $row registers row_buffers row_wire row_least row_most row_x0 row_y0 row_x1 row_y1
    incr count $registers
    incr buffer_sum $row_buffers
    set wire_sum [expr {$wire_sum + $row_wire}]
    set least [expr {min($least, $row_least)}]
    set most [expr {max($most, $row_most)}]
    set x0 [expr {min($x0, $row_x0)}]
    set y0 [expr {min($y0, $row_y0)}]
    set x1 [expr {max($x1, $row_x1)}]
    set y1 [expr {max($y1, $row_y1)}]
  }
  puts $report [format "%-5d %6d %9d %6.0f %6.0f %6.0f %6.0f %7d %8.0f %6.3f %6.3f %6.3f" \
    $entry [llength $rows] $count $x0 $y0 $x1 $y1 $buffer_sum $wire_sum $least $most [expr {$most - $least}]]
}

# skew with and without the entry registers
lassign [lindex $register_arrivals 0] early_time early_pin
lassign [lindex $register_arrivals end] late_time late_pin
set others {}
set entry_count 0
foreach entry $register_arrivals {
  if {[regexp {^u_readout\.g_entry\[\d+\]\.entry_data} [lindex $entry 1]]} {
    incr entry_count
  } else {
    lappend others $entry
  }
}
lassign [lindex $others 0] other_early other_early_pin
lassign [lindex $others end] other_late other_late_pin
set above 0
set below 0
foreach entry $register_arrivals {
  if {[lindex $entry 0] > $other_late} {
    incr above
  } elseif {[lindex $entry 0] < $other_early} {
    incr below
  }
}
puts $report ""
puts $report "skew: [ns [expr {$late_time - $early_time}]] ns over [llength $register_arrivals] registers, from $early_pin at [ns $early_time] to $late_pin at [ns $late_time] ns"
puts $report "skew without the $entry_count entry registers: [ns [expr {$other_late - $other_early}]] ns, from $other_early_pin at [ns $other_early] to $other_late_pin at [ns $other_late] ns"
puts $report "entry registers outside that range: $above later, $below earlier"

# buffers, wire and capacitance by group
# Pins are the register and SRAM clock pins, inputs those of buffers and
# gates, and wire the extracted wire capacitance. Nets behind the entry gates
# switch only in the cycles in which their gate is open.
foreach name {gated feed rest} {
  set group_nets($name) 0
  set group_buffers($name) 0
  set group_wire($name) 0.0
  set group_pins($name) 0.0
  set group_inputs($name) 0.0
  set group_gates($name) 0.0
  set group_wire_cap($name) 0.0
}
foreach net $nets {
  set name $group($net)
  incr group_nets($name)
  set driver $net_driver($net)
  if {$driver ne "" && ![regexp {sdlclkp} [[$driver getMaster] getName]]} {
    incr group_buffers($name)
  }
  set group_wire($name) [expr {$group_wire($name) + [wire_um $net]}]
  set group_pins($name) [expr {$group_pins($name) + $net_sink_cap($net)}]
  set group_inputs($name) [expr {$group_inputs($name) + $net_input_cap($net)}]
  set group_gates($name) [expr {$group_gates($name) + $net_gate_cap($net)}]
  set sta_net [sta::db_to_sta_net $net]
  set group_wire_cap($name) [expr {$group_wire_cap($name) + [$sta_net wire_capacitance $scene max] * 1e12}]
}
set total_buffers [expr {$group_buffers(gated) + $group_buffers(feed) + $group_buffers(rest)}]
if {$total_buffers != $buffers} {
  error "$buffers clock buffers traced, $total_buffers counted by group"
}
set total_wire [expr {$group_wire(gated) + $group_wire(feed) + $group_wire(rest)}]
set total_cap 0.0
foreach name {gated feed rest} {
  set total_cap [expr {$total_cap + $group_pins($name) + $group_inputs($name) + $group_wire_cap($name)}]
}
puts $report ""
puts $report "entry gates and copies: [llength $gates], clocking $entry_count registers"
puts $report [format "%-6s %6s %8s %9s %7s %9s %9s %9s %9s %7s" \
  group nets buffers wire_mm wire_% pins_pf inputs_pf wire_pf total_pf cap_%]
foreach name {gated feed rest} {
  set cap [expr {$group_pins($name) + $group_inputs($name) + $group_wire_cap($name)}]
  puts $report [format "%-6s %6d %8d %9.1f %7.1f %9.3f %9.3f %9.3f %9.3f %7.1f" $name $group_nets($name) $group_buffers($name) \
    [expr {$group_wire($name) / 1000.0}] [expr {100.0 * $group_wire($name) / $total_wire}] \
    $group_pins($name) $group_inputs($name) $group_wire_cap($name) $cap [expr {100.0 * $cap / $total_cap}]]
}
puts $report [format "%-6s %6d %8d %9.1f %7.1f %9s %9s %9s %9.3f %7.1f" all [llength $nets] $total_buffers \
  [expr {$total_wire / 1000.0}] 100.0 "" "" "" $total_cap 100.0]
puts $report [format "entry gates' clock inputs: %.3f pF, counted in the nets that drive them" \
  [expr {$group_gates(gated) + $group_gates(feed) + $group_gates(rest)}]]
puts $report "gated: behind the entry gates; feed: above the gates, clocking entry registers alone; rest: the remainder of clk"
puts $report "capacitance shares are of the clk tree's pins, buffer and gate inputs and wire, not a power figure"
close $report
puts [exec cat $::env(READOUT_REPORT)]
