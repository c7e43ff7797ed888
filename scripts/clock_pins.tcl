set_thread_count $::env(PINS_THREADS)

# layout and parasitics of one corner
foreach lib $::env(PINS_LIBERTY) {
  read_liberty $lib
}
read_db $::env(PINS_DB)
read_spef $::env(PINS_SPEF)

# mode func with the built trees
set ::clock_tree_built 1
source $::env(PINS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc ns {value} {
  format %.3f $value
}

proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc um {value} {
  format %.1f [expr {$value / $::dbu}]
}

# routed length of a net, zero where it has no wire
proc wire_um {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  format %.1f [expr {[$wire getLength] / $::dbu}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [$box xCenter] [$box yCenter]
}

# registers' mean arrival on clk
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![get_property [get_lib_cells -of_objects $cell] is_clock_gate] && [get_property $pin is_register_clock]} {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_full_name [lindex $clocks 0]] eq "clk"} {
      set sum [expr {$sum + [arrival $pin]}]
      incr count
    }
  }
}
set mean [expr {$sum / $count}]

set report [open $::env(PINS_REPORT) w]
puts $report "# corner $::env(PINS_CORNER), mean clk arrival at $count registers [ns $mean] ns"
puts $report "# pin offset slew | cells from the pin up to the macro gate and its input: name master distance_to_pin_um out_wire_um out_slew arrival"

# each SRAM clock pin, from the pin back to its clock gate and one level above
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach mterm_name {clk0 clk1} {
    set iterm [$inst findITerm $mterm_name]
    lassign [pin_center $iterm] pin_x pin_y
    set sta_pin [get_pins [$inst getName]/$mterm_name]
    set offset [expr {[arrival $sta_pin] - $mean}]
    set line "[$inst getName]/$mterm_name [ns $offset] [ns [get_property $sta_pin slew_max]] |"
    set net [$iterm getNet]
    set levels 0
    set detail 1
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      incr levels
      set master [regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {}]
      if {$detail} {
        lassign [pin_center $driver] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set out [get_pins [$cell getName]/[[$driver getMTerm] getName]]
        append line " [$cell getName] $master [um $distance] [wire_um $net] [ns [get_property $out slew_max]] [ns [arrival $out]]"
        if {$detail > 1} {
          append line " fanout [expr {[llength [$net getITerms]] - 1}]"
          set detail 0
        } elseif {[regexp {^sdlclkp} $master]} {
          append line " |"
          set detail 2
        }
      }
      set next "NULL"
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          set next [$input getNet]
        }
      }
      set net $next
    }
    append line " | levels $levels"
    puts $report $line
  }
}
close $report
puts "clock pins: written $::env(PINS_REPORT)"
