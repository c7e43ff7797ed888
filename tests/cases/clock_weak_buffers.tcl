# Every drive-8 buffer and inverter of both clock trees becomes its drive-1
# twin. The trees are found from the clock ports, so the swap does not depend
# on the names that the tree builder gives its cells.
foreach lib $::env(CLOCK_LIBERTY) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)

set weak {}
foreach clock {clk ring_clk} {
  set front [get_nets -of_objects [get_ports $clock]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_lib_cells -of_objects $cell]
        set passes [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
        if {!$passes && !([get_property $master is_clock_gate] && [get_property $pin is_clock])} {
          continue
        }
        if {$passes && [regexp {^(.*)_8$} [get_property $master name] -> family]} {
          lappend weak $cell ${family}_1
        }
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend next {*}[get_nets -of_objects $output]
        }
      }
    }
    set front $next
  }
}

if {![llength $weak]} {
  error "no drive-8 buffer or inverter in the clock trees"
}
foreach {cell twin} $weak {
  replace_cell $cell [get_lib_cells */$twin]
}
puts "swapped [expr {[llength $weak] / 2}] clock buffers and inverters of drive 8 for drive 1"
write_db $::env(CLOCK_FAULT_DB)
