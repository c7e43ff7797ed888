set_thread_count 4
foreach lib $::env(SINK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(SINK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# rows of macros and the channels outside them
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south_bottom inf
set south_top -inf
set north_bottom inf
set north_top -inf
set gap_west -inf
set gap_east inf
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < $core_middle} {
    set south_bottom [expr {min($south_bottom, [$box yMin])}]
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_top [expr {max($north_top, [$box yMax])}]
  }
}

# the south gap lies between the two south macros that are farthest apart
set south_edges {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] < $core_middle} {
    lappend south_edges [list [$box xMin] [$box xMax]]
  }
}
set south_edges [lsort -integer -index 0 $south_edges]
set widest 0
for {set i 1} {$i < [llength $south_edges]} {incr i} {
  set west [lindex $south_edges [expr {$i - 1}] 1]
  set east [lindex $south_edges $i 0]
  if {$east - $west > $widest} {
    set widest [expr {$east - $west}]
    set gap_west $west
    set gap_east $east
  }
}

proc um {value} {
  global dbu
  expr {double($value) / $dbu}
}

# the driver of a net, seen through clock buffers and inverters
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      return [$driver getInst]
    }
    if {![regexp {__(clk)?(buf|inv)_\d+$} [$master getName]]} {
      return ""
    }
    set input [lindex [lsearch -all -inline -not [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}] 0]
    set net [$input getNet]
  }
  return ""
}

# the clock port of a net, seen through buffers, inverters and gates
proc port_above {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set pin [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return none
}

proc region_of {inst pin_name} {
  global south_bottom south_top north_bottom north_top gap_west gap_east
  lassign [$inst getLocation] x y
  set name [$inst getName]
  regexp {^([^./]+)} $name unit
  if {[[$inst getMaster] isBlock]} {
    return "sram clock pins"
  }
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    return "clock gate inputs"
  }
  if {$y < $south_bottom || $y > $north_top} {
    return "edge channels"
  }
  if {$unit eq "u_readout"} {
    if {[gate_above [[$inst findITerm $pin_name] getNet]] ne ""} {
      return "readout, gated"
    }
    return "readout, free"
  }
  if {[string match u_lane* $unit]} {
    return "lanes"
  }
  if {$unit eq "u_xbar"} {
    return "crossbar"
  }
  if {[string match u_slot_* $unit]} {
    return "bank slices"
  }
  return "control, input, gradients, line buffer"
}

# sinks of each clock by region
array set count {}
array set pin_caps {}
array set tiles {}
array set cap {}
array set xmin {}
array set xmax {}
array set ymin {}
array set ymax {}
set clock_of_port {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set pin_name [$mterm getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    set is_sink [expr {[$master isBlock] ? [string match clk* $pin_name] : ($pin_name eq "CLK")}]
    if {!$is_sink || [$iterm getNet] eq "NULL"} {
      continue
    }
    set clock [port_above [$iterm getNet]]
    set region "$clock: [region_of $inst $pin_name]"
    set key [$master getName]/$pin_name
    if {![info exists pin_caps($key)]} {
      set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    set pin_cap $pin_caps($key)
    set pin_box [$iterm getBBox]
    set x [$pin_box xCenter]
    set y [$pin_box yCenter]
    if {![info exists count($region)]} {
      set count($region) 0
      set cap($region) 0.0
      set xmin($region) $x
      set xmax($region) $x
      set ymin($region) $y
      set ymax($region) $y
    }
    incr count($region)
    set tile [expr {int($x / (50 * $dbu))}],[expr {int($y / (50 * $dbu))}]
    dict set tiles($region) $tile 1
    set cap($region) [expr {$cap($region) + $pin_cap}]
    set xmin($region) [expr {min($xmin($region), $x)}]
    set xmax($region) [expr {max($xmax($region), $x)}]
    set ymin($region) [expr {min($ymin($region), $y)}]
    set ymax($region) [expr {max($ymax($region), $y)}]
  }
}

set out [open $::env(SINK_REPORT) w]
puts $out [format "# clock sinks of %s by region, pin capacitance from %s" $::env(SINK_DB) [lindex $::env(SINK_LIBERTY) 0]]
puts $out [format "# band %.0f to %.0f um, south gap %.0f to %.0f um, edge channels below %.0f and above %.0f um" \
  [um $south_top] [um $north_bottom] [um $gap_west] [um $gap_east] [um $south_bottom] [um $north_top]]
puts $out [format "%-52s %6s %7s %7s %7s %7s %8s %8s" region sinks x_min x_max y_min y_max cap_pf area_mm2]
foreach region [lsort [array names count]] {
  puts $out [format "%-52s %6d %7.0f %7.0f %7.0f %7.0f %8.3f %8.3f" $region $count($region) \
    [um $xmin($region)] [um $xmax($region)] [um $ymin($region)] [um $ymax($region)] $cap($region) \
    [expr {[dict size $tiles($region)] * 0.0025}]]
}
close $out
puts [exec cat $::env(SINK_REPORT)]

# the tree that stands, if any
# The tree is followed from each clock port through buffers, inverters and
# gates. Wire length is the routed length, or half the perimeter of the
# pins' box before routing.
set buffer_count 0
set single_fanout 0
set wire_um 0.0
set input_cap 0.0
set tree_nets {}
set tree_cells {}
set front {}
foreach port {clk ring_clk} {
  lappend front [[$block findBTerm $port] getNet]
}
set depth 0
array set per_level {}
while {[llength $front]} {
  incr depth
  set next {}
  foreach net $front {
    lappend tree_nets $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set wire_um [expr {$wire_um + [um [$wire getLength]]}]
    } else {
      set box [$net getTermBBox]
      set wire_um [expr {$wire_um + [um [expr {[$box dx] + [$box dy]}]]}]
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[regexp {__(clk)?(buf|inv)_\d+$} [$master getName]]} {
        lappend tree_cells [$inst getName]
        incr buffer_count
        if {![info exists per_level($depth)]} {
          set per_level($depth) 0
        }
        incr per_level($depth)
        set key [$master getName]/A
        if {![info exists pin_caps($key)]} {
          set pin_caps($key) [get_property [lindex [get_lib_pins */$key] 0] capacitance]
        }
        set input_cap [expr {$input_cap + $pin_caps($key)}]
        set output [[$inst findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend tree_cells [$inst getName]
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend next $output
        }
      }
    }
    if {$loads == 1} {
      incr single_fanout
    }
  }
  set front $next
}
set out [open $::env(SINK_REPORT) a]
puts $out [format "tree nets %d (%d with one load), clock buffers and inverters %d, their input capacitance %.3f pF, clock wire %.1f mm" \
  [llength $tree_nets] $single_fanout $buffer_count $input_cap [expr {$wire_um / 1000.0}]]
puts $out "buffers by level: [lmap level [lsort -integer [array names per_level]] {format %d:%d $level $per_level($level)}]"
close $out
puts [exec tail -2 $::env(SINK_REPORT)]
if {[info exists ::env(SINK_TREE_CELLS)]} {
  set list [open $::env(SINK_TREE_CELLS) w]
  puts $list [join [lsort -unique $tree_cells] \n]
  close $list
}
