foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design tideway_hog
read_sdc $::env(HANDOFF_MODE_SDC)
read_spef $::env(HANDOFF_SPEF)
set_operating_conditions -analysis_type on_chip_variation

set clock_ports [dict create]
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}

# inputs bounded by a path delay
# The model times such an input by a setup arc against its clock pin, which takes off the clock's arrival
# at the register that ends the path. That arrival is measured from the first cell on the clock port's
# net, because the port's own driving cell is the chip's.
set out [open $::env(HANDOFF_BOUNDARY_FIGURES) w]
set bounded 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1000 -endpoint_path_count 1]
  set delays {}
  foreach end $ends {
    if {[$end is_path_delay]} {
      lappend delays $end
    }
  }
  if {[llength $delays] == 0} {
    continue
  }
  if {[llength $delays] != [llength $ends] || [llength $delays] > 1} {
    error "$name reaches [llength $ends] registers, [llength $delays] of them under a path delay; one is expected"
  }

  set end [lindex $delays 0]
  set bound [expr {([$end data_required_time] + [$end margin]) * 1e9}]
  set clock [get_name [get_property $end endpoint_clock]]
  set clock_pin [get_property $end endpoint_clock_pin]
  set register [get_full_name [get_cells -of_objects $clock_pin]]
  set clock_port [dict get $clock_ports $clock]
  set clock_loads [get_pins -of_objects [get_nets $clock_port] -filter "direction == input"]
  if {[llength $clock_loads] == 0} {
    error "the net of clock port $clock_port has no load"
  }
  set first [lindex [lsort -real [lmap pin $clock_loads {get_property $pin arrival_min_rise}]] 0]
  set arrival [expr {[get_property $clock_pin arrival_min_rise] - $first}]
  puts $out [format "%s %s %.4f %.4f %s" $name $clock $bound $arrival $register]
  puts [format "%s: bounded to %.3f ns, %s reaches %s %.4f ns after its pin" $name $bound $clock $register $arrival]
  incr bounded
}
close $out
if {$bounded == 0} {
  error "no input is bounded by a path delay"
}
