foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design tideway_hog
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)
set_operating_conditions -analysis_type on_chip_variation

# parasitics
# A driver whose net has no load is left out of the extraction, so only loaded nets must be annotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {[regexp -all {Found \d+ } $report] != 2} {
  error "unreadable annotation report"
}
set unloaded 0
set bare {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set pin [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  if {[llength $pin] != 1} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
puts "parasitics: $unloaded unannotated drivers without load, [llength $bare] with"
if {[llength $bare]} {
  error "loaded nets without parasitics, at [join [lrange $bare 0 9] { }]"
}

# worst slack at the registers
# Ports have checks of their own in sign-off, so only endpoints inside the block count here.
set out [open $::env(CHECK_RESULT) w]
foreach {side role} {max setup min hold} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    if {[$end check_role] ne $role || [[$end pin] is_top_level_port]} {
      continue
    }
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [$end pin]]
    }
  }
  if {$worst eq ""} {
    error "no $role check inside the block"
  }
  puts $out "$role $worst $endpoint"
  puts "$role: worst slack $worst ns at $endpoint"
}
close $out

source scripts/check_handoff_ports.tcl
