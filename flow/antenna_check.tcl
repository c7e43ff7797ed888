# Antenna check of a routed DEF in OpenROAD, whose checker judges a pin on
# the layer of the pin itself, as the sign-off command does. The rules are
# those of ANTENNA_TECH_LEF. Writes the names of the nets that break a rule,
# one a line, to ANTENNA_NETS, and each failing pin as its net, instance and
# pin name to ANTENNA_PINS.
foreach lef [concat [list $::env(ANTENNA_TECH_LEF) $::env(FLOW_CELL_LEF)] $::env(FLOW_MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set count [check_antennas -report_file $::env(ANTENNA_REPORT)]

set nets {}
set pins {}
set report [open $::env(ANTENNA_REPORT)]
set net ""
set pin ""
foreach line [split [read $report] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set net $name
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)/([^/\s]+)\s} $line -> inst name]} {
    set pin [list $inst $name]
  } elseif {[string match *VIOLATED* $line] && $net ne ""} {
    if {$net ni $nets} {
      lappend nets $net
    }
    if {$pin ne "" && [list $net {*}$pin] ni $pins} {
      lappend pins [list $net {*}$pin]
    }
  }
}
close $report
if {$count > 0 && ([llength $nets] == 0 || [llength $pins] == 0)} {
  error "check_antennas found $count violations, but the report names no net or pin"
}
set out [open $::env(ANTENNA_NETS) w]
foreach net $nets {
  puts $out $net
}
close $out
set out [open $::env(ANTENNA_PINS) w]
foreach pair $pins {
  puts $out [join $pair " "]
}
close $out
puts "antenna check: [llength $nets] nets, [llength $pins] pins"
