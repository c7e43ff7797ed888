# Antenna check of a routed DEF in OpenROAD, whose checker judges a pin on
# the layer of the pin itself, as the sign-off command does. Writes the
# names of the nets that break a rule, one a line, to ANTENNA_NETS.
foreach lef [concat [list $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEF)] $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]

set nets {}
set report [open $::env(ANTENNA_REPORT)]
set net ""
foreach line [split [read $report] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
  } elseif {[string match *VIOLATED* $line] && $net ne "" && $net ni $nets} {
    lappend nets $net
  }
}
close $report
if {$count > 0 && [llength $nets] == 0} {
  error "check_antennas found $count violations, but the report names no net"
}
set out [open $::env(ANTENNA_NETS) w]
foreach net $nets {
  puts $out $net
}
close $out
puts "antenna check: [llength $nets] nets"
