set corner $::env(CLOCK_CORNER)
set_thread_count $::env(CLOCK_THREADS)

# layout and parasitics of one corner
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)

# mode func with the built trees
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# targets at this corner
set insertion_max $::env(CLOCK_INSERTION_MAX)
set skew_max $::env(CLOCK_SKEW_MAX)
lassign $::env(CLOCK_SRAM_OFFSET) offset_min offset_max
set port_offset_max $::env(CLOCK_PORT_OFFSET_MAX)
set levels_max [dict create {*}$::env(CLOCK_LEVELS_MAX)]
set buffers_max [dict create {*}$::env(CLOCK_BUFFERS_MAX)]
set sink_slew_max $::env(CLOCK_SINK_SLEW_MAX)
set tree_slew_max $::env(CLOCK_TREE_SLEW_MAX)

# Figures listed in CLOCK_OPEN (figure and clock) were missed after the
# attempts that the run records give. They are reported as OPEN, not as
# passes, and the report says so.
set report [open $::env(CLOCK_REPORT) w]
set passed 0
set failed 0
set open_items 0
set open_figures {}
foreach {figure clock} $::env(CLOCK_OPEN) {
  lappend open_figures "$figure $clock"
}
proc verdict {ok figure clock text} {
  global report corner passed failed open_items open_figures
  if {$ok} {
    set line "PASS $figure $clock $corner: $text"
    incr passed
  } elseif {"$figure $clock" in $open_figures} {
    set line "OPEN $figure $clock $corner: $text, listed as open"
    incr open_items
  } else {
    set line "FAIL $figure $clock $corner: $text"
    incr failed
  }
  puts $report $line
  puts $line
}

proc ns {value} {
  format %.3f $value
}

# clock arrival, midway between early and late as the port budgets take it
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    error "[get_full_name $pin] has no clock arrival"
  }
  expr {($early + $late) / 2.0}
}

# SRAM clock pins, each of which a tree must reach
set untraced_srams {}
foreach master [get_lib_cells */*] {
  if {![get_property $master is_memory]} {
    continue
  }
  foreach cell [get_cells -quiet -filter "ref_name == [get_property $master name]" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_register_clock]} {
        dict set untraced_srams [get_full_name $pin] 1
      }
    }
  }
}
set sram_count [dict size $untraced_srams]

set kinds {}
foreach clock {clk ring_clk} {

  # clock network from the port
  # Buffers, inverters and the clock pins of clock gates pass the clock on.
  # Every other load must be a register or SRAM clock pin.
  set counts [dict create buffer 0 inverter 0 gate 0]
  set tree_pins {}
  set register_levels {}
  set sram_pins {}
  set strays {}
  set visited {}
  set level 0
  set front [get_nets -of_objects [get_ports $clock]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set name [get_full_name $net]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set master_name [get_property $master name]
        if {![dict exists $kinds $master_name]} {
          if {[get_property $master is_buffer]} {
            dict set kinds $master_name buffer
          } elseif {[get_property $master is_inverter]} {
            dict set kinds $master_name inverter
          } elseif {[get_property $master is_clock_gate]} {
            dict set kinds $master_name gate
          } elseif {[get_property $master is_memory] || [get_property $master is_macro]} {
            dict set kinds $master_name sram
          } else {
            dict set kinds $master_name other
          }
        }
        set kind [dict get $kinds $master_name]
        if {$kind in {buffer inverter} || ($kind eq "gate" && [get_property $pin is_clock])} {
          dict incr counts $kind
          set output [get_pins -of_objects $cell -filter "direction == output"]
          lappend tree_pins $pin {*}$output
          foreach out_net [get_nets -of_objects $output] {
            lappend next $out_net
          }
        } elseif {$kind eq "sram" && [get_property $pin is_register_clock]} {
          lappend sram_pins $pin
          dict unset untraced_srams [get_full_name $pin]
        } elseif {$kind eq "other" && [get_property $pin is_register_clock]} {
          dict set register_levels [get_full_name $pin] $level
        } elseif {[get_property $pin name] in $::env(CLOCK_DIODE_PINS)} {
          continue
        } else {
          lappend strays [get_full_name $pin]
        }
      }
    }
    set front $next
    incr level
  }

  # the timer's registers of this clock, without the SRAMs
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {![get_property $master is_memory] && ![get_property $master is_macro]} {
      lappend registers $pin
    }
  }
  set missing {}
  foreach pin $registers {
    if {![dict exists $register_levels [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  set register_count [llength $registers]
  set traced [dict size $register_levels]
  set network_ok [expr {$register_count > 0 && $traced == $register_count && ![llength $missing] && ![llength $strays]}]
  set text "$traced registers and [llength $sram_pins] SRAM clock pins traced from the port, the timer clocks $register_count registers on the rising edge"
  if {[llength $missing]} {
    append text ", not traced: [lindex $missing 0] and [expr {[llength $missing] - 1}] more"
  }
  if {[llength $strays]} {
    append text ", clock on other pins: [lindex $strays 0] and [expr {[llength $strays] - 1}] more"
  }
  verdict $network_ok network $clock $text
  if {!$register_count} {
    error "$clock clocks no register"
  }

  # insertion delay at the registers
  set arrivals {}
  foreach pin $registers {
    lappend arrivals [list [arrival $pin] [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set sum 0.0
  foreach entry $arrivals {
    set sum [expr {$sum + [lindex $entry 0]}]
  }
  set mean [expr {$sum / [llength $arrivals]}]
  set helper_mean [mean_clock_arrival $clock]
  if {abs($mean - $helper_mean) > 0.001} {
    error "$clock: mean arrival [ns $mean] ns over the registers, mean_clock_arrival gives [ns $helper_mean] ns"
  }
  lassign [lindex $arrivals 0] early_time early_pin
  lassign [lindex $arrivals end] late_time late_pin
  verdict [expr {$mean <= $insertion_max}] insertion $clock \
    "[ns $mean] ns (at most $insertion_max ns), mean over $register_count registers, latest $late_pin at [ns $late_time] ns"

  # skew among the registers
  set skew [expr {$late_time - $early_time}]
  verdict [expr {$skew <= $skew_max}] skew $clock \
    "[ns $skew] ns (at most $skew_max ns), from $early_pin at [ns $early_time] ns to $late_pin at [ns $late_time] ns"

  # registers on port paths against the mean
  set port_pins {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni $::env(CLOCK_UNBUDGETED_PORTS)} {
      lappend inputs $port
    }
  }
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
  set port_worst -1.0
  set port_count 0
  foreach clock_pin [dict values $port_pins] {
    if {[lsearch -exact $registers $clock_pin] < 0} {
      continue
    }
    incr port_count
    set offset [expr {[arrival $clock_pin] - $mean}]
    if {abs($offset) > $port_worst} {
      set port_worst [expr {abs($offset)}]
      set port_signed $offset
      set port_pin [get_full_name $clock_pin]
    }
  }
  if {$port_count} {
    verdict [expr {$port_worst <= $port_offset_max}] port_registers $clock \
      [format "%+.3f ns at %s (within %.2f ns), %d registers on port paths" $port_signed $port_pin $port_offset_max $port_count]
  } else {
    verdict 0 port_registers $clock "no register on a port path found"
  }

  # SRAM clock pins against the mean
  if {[llength $sram_pins]} {
    set offsets {}
    foreach pin $sram_pins {
      lappend offsets [list [expr {[arrival $pin] - $mean}] [get_full_name $pin]]
    }
    set offsets [lsort -real -index 0 $offsets]
    lassign [lindex $offsets 0] low low_pin
    lassign [lindex $offsets end] high high_pin
    verdict [expr {$low >= $offset_min && $high <= $offset_max}] sram_offset $clock \
      [format "%+.3f ns at %s to %+.3f ns at %s (within %+.2f to %+.2f ns), %d pins" \
        $low $low_pin $high $high_pin $offset_min $offset_max [llength $sram_pins]]
  } else {
    set line "N/A  sram_offset $clock $corner: no SRAM clock pin on this clock"
    puts $report $line
    puts $line
  }

  # levels of clock cells
  set deepest ""
  set most -1
  set least inf
  dict for {pin depth} $register_levels {
    if {$depth > $most} {
      set most $depth
      set deepest $pin
    }
    set least [expr {min($least, $depth)}]
  }
  set limit [dict get $levels_max $clock]
  verdict [expr {$most <= $limit}] levels $clock "$least to $most (at most $limit), deepest at $deepest"

  # buffers, inverters and gates
  set cells [expr {[dict get $counts buffer] + [dict get $counts inverter]}]
  set limit [dict get $buffers_max $clock]
  verdict [expr {$cells <= $limit}] buffers $clock \
    "$cells buffers and inverters (at most $limit), [dict get $counts inverter] of them inverters, [dict get $counts gate] clock gates apart"

  # worst slew at the sinks and inside the tree
  foreach {figure pins limit} [list sink_slew [concat $sram_pins $registers] $sink_slew_max tree_slew $tree_pins $tree_slew_max] {
    set worst 0.0
    set worst_pin ""
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "[get_full_name $pin] has no slew"
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    verdict [expr {$worst <= $limit}] $figure $clock "[ns $worst] ns at $worst_pin (at most $limit ns)"
  }
}

# SRAMs that no tree reaches
set text "$sram_count SRAM clock pins in the design"
if {[dict size $untraced_srams]} {
  append text ", on no clock tree: [join [dict keys $untraced_srams] {, }]"
}
verdict [expr {$sram_count > 0 && ![dict size $untraced_srams]}] network sram $text

# closing line, which an unfinished session lacks
set line "clock check $corner: $passed passed, $failed failed, $open_items open"
puts $report $line
puts $line
close $report
exit [expr {$failed ? 1 : 0}]
