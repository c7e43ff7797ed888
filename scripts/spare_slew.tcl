# Output slew at ss of each spare cell, and of its drive-1 form, driving a
# wire to a cell at a given Manhattan distance. The wire is routed 1.2 times
# the distance, at the mean of met2 and met3 in the platform's wire model,
# with 5 fF of pin load at its end, and every input sees 0.3 ns of slew.
read_liberty $::env(SLEW_LIB)
set cells $::env(SLEW_CELLS)
set distances $::env(SLEW_DISTANCES)
set capacitance_per_um [expr {(1.36233e-04 + 2.14962e-04) / 2}]

# one instance of each cell, its inputs on ports
set ports {}
set body {}
set index 0
foreach cell $cells {
  set pins {}
  foreach port [get_lib_pins sky130_fd_sc_hd__ss_100C_1v60/$cell/*] {
    set name [get_property $port name]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      lappend ports "input in${index}_$name"
      lappend pins ".$name\(in${index}_$name\)"
    } elseif {$direction eq "output"} {
      lappend body "  wire out${index}_$name;"
      lappend pins ".$name\(out${index}_$name\)"
    }
  }
  lappend body "  $cell u$index ([join $pins {, }]);"
  incr index
}
set netlist [open $::env(SLEW_DIR)/cells.v w]
puts $netlist "module cells ([join $ports {, }]);"
puts $netlist [join $body \n]
puts $netlist "endmodule"
close $netlist

read_verilog $::env(SLEW_DIR)/cells.v
link_design cells
create_clock -name clock -period 10
set_input_transition 0.3 [all_inputs]

# table of slews
set header [format "%-28s" cell]
foreach distance $distances {
  append header [format " %7s" "${distance} um"]
}
puts $header
set index 0
foreach cell $cells {
  set line [format "%-28s" $cell]
  foreach distance $distances {
    set load [expr {1.2 * $distance * $capacitance_per_um + 0.005}]
    foreach pin [get_pins -of_objects [get_cells u$index] -filter "direction == output"] {
      set_load $load [get_nets -of_objects $pin]
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_cells u$index] -filter "direction == output"] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    append line [format " %7.3f" $worst]
  }
  puts $line
  incr index
}
