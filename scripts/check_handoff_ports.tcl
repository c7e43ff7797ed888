# worst setup and hold slack at every data port
# An input counts the paths that start at it and an output the paths that end at it. A port without
# any such path is written as none.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
set out [open $::env(CHECK_PORTS) w]
set listed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set figures {}
  foreach delay {max min} {
    set worst ""
    foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend figures none
    } else {
      lappend figures [format %.4f $worst]
    }
  }
  puts $out "$name $direction [join $figures]"
  incr listed
}
close $out
puts "ports: $listed data ports written to $::env(CHECK_PORTS)"
