set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc listed {names} {
  set names [lsort -dictionary $names]
  if {[llength $names] > 6} {
    return "[join [lrange $names 0 5] { }] and [expr {[llength $names] - 6}] more"
  }
  return [join $names { }]
}

# expected edges and layers
set edge_ports [dict create \
  north $::env(HANDOFF_NORTH_PORTS) south $::env(HANDOFF_SOUTH_PORTS) \
  west $::env(HANDOFF_WEST_PORTS) east $::env(HANDOFF_EAST_PORTS)]
set edge_layer [dict create north $::env(PIN_VER_LAYER) south $::env(PIN_VER_LAYER) \
  west $::env(PIN_HOR_LAYER) east $::env(PIN_HOR_LAYER)]
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)

# outline of the layout
set channel [open $::env(CHECK_DEF)]
set outline ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set outline [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $channel
if {$outline eq ""} {
  error "no DIEAREA in $::env(CHECK_DEF)"
}

# ports of the netlist, bit by bit
set channel [open $::env(CHECK_NETLIST)]
set text [read $channel]
close $channel
set ports {}
foreach {line direction high low name} [regexp -all -inline -line \
  {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\\?([\w$]+)\s*;} $text] {
  if {$high eq ""} {
    dict set ports $name $direction
    continue
  }
  set step [expr {$low >= $high ? 1 : -1}]
  for {set bit $high} {$bit != $low + $step} {incr bit $step} {
    dict set ports "$name\[$bit\]" $direction
  }
}
unset text
if {[dict size $ports] == 0} {
  error "no port in $::env(CHECK_NETLIST)"
}

# abstract
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(CHECK_LEF)
set master ""
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getMasters] {
    if {[$candidate isBlock]} {
      lappend master $candidate
    }
  }
}
if {[llength $master] != 1} {
  error "expected one block in $::env(CHECK_LEF), found [llength $master]"
}
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]

verdict outline [expr {abs($width - [lindex $outline 0]) < 0.001 && abs($height - [lindex $outline 1]) < 0.001}] \
  [format "%.3f x %.3f um, the layout %.3f x %.3f um" $width $height {*}$outline]

# pins and their shapes
set signals {}
set supplies {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
        [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [list [$mterm getSigType] $shapes]
  } else {
    dict set signals [$mterm getName] [list [string tolower [$mterm getIoType]] $shapes]
  }
}

set missing [lmap name [dict keys $ports] {expr {[dict exists $signals $name] ? [continue] : $name}}]
set extra [lmap name [dict keys $signals] {expr {[dict exists $ports $name] ? [continue] : $name}}]
set turned [lmap name [dict keys $ports] {
  expr {[dict exists $signals $name] && [lindex [dict get $signals $name] 0] ne [dict get $ports $name] ? $name : [continue]}
}]
set detail "[expr {[dict size $ports] - [llength $missing]}] of [dict size $ports] netlist ports"
if {[llength $missing]} {
  append detail ", missing [listed $missing]"
}
if {[llength $extra]} {
  append detail ", not in the netlist [listed $extra]"
}
if {[llength $turned]} {
  append detail ", other direction at [listed $turned]"
}
verdict ports [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] $detail

# edges and layers
proc edge_of {box} {
  global width height
  lassign $box - x0 y0 x1 y1
  set found {}
  foreach {edge touches} [list north [expr {$y1 >= $height}] south [expr {$y0 <= 0}] west [expr {$x0 <= 0}] east [expr {$x1 >= $width}]] {
    if {$touches} {
      lappend found $edge
    }
  }
  return $found
}

set misplaced {}
set wrong_layer {}
set counts [dict create north 0 south 0 west 0 east 0]
dict for {name entry} $signals {
  set expected ""
  dict for {edge patterns} $edge_ports {
    foreach pattern $patterns {
      if {$expected eq "" && [string match $pattern $name]} {
        set expected $edge
      }
    }
  }
  set shapes [lindex $entry 1]
  set edges [lsort -unique [concat {*}[lmap box $shapes {edge_of $box}]]]
  if {$expected eq "" || $edges ne [list $expected]} {
    lappend misplaced "$name ([expr {[llength $edges] ? [join $edges /] : "inside"}], expected [expr {$expected eq "" ? "none" : $expected}])"
    continue
  }
  dict incr counts $expected
  set layers [lsort -unique [lmap box $shapes {lindex $box 0}]]
  if {$layers ne [list [dict get $edge_layer $expected]]} {
    lappend wrong_layer "$name ($layers, expected [dict get $edge_layer $expected])"
  }
}
verdict edges [expr {[llength $misplaced] == 0}] \
  "[join [lmap {edge count} $counts {list $count $edge}] {, }][expr {[llength $misplaced] ? ", misplaced [listed $misplaced]" : ""}]"
verdict layers [expr {[llength $wrong_layer] == 0}] \
  "[expr {[llength $wrong_layer] ? [listed $wrong_layer] : "north and south on [dict get $edge_layer north], west and east on [dict get $edge_layer west]"}]"

# supplies
set faults {}
foreach type {POWER GROUND} {
  set nets [lmap {name entry} $supplies {expr {[lindex $entry 0] eq $type ? $name : [continue]}}]
  if {[llength $nets] == 0} {
    lappend faults "no [string tolower $type] pin"
  }
}
dict for {name entry} $supplies {
  set layers [lsort -unique [lmap box [lindex $entry 1] {lindex $box 0}]]
  if {$layers ne [list $supply_layer]} {
    lappend faults "$name on [expr {[llength $layers] ? [join $layers { }] : "no layer"}]"
  }
}
verdict supply [expr {[llength $faults] == 0}] \
  "[expr {[llength $faults] ? [join $faults {, }] : "[join [dict keys $supplies] { and }] on $supply_layer"}]"

# obstructions
set obstructed {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    dict lappend obstructed [$layer getName] [list [$layer getName] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set faults {}
foreach layer $::env(HANDOFF_OBSTRUCTION_LAYERS) {
  if {![dict exists $obstructed $layer]} {
    lappend faults "none on $layer"
  }
}
if {[dict exists $obstructed $supply_layer]} {
  lappend faults "[llength [dict get $obstructed $supply_layer]] on $supply_layer"
}
dict for {name entry} $signals {
  foreach pin [lindex $entry 1] {
    lassign $pin layer px0 py0 px1 py1
    if {![dict exists $obstructed $layer]} {
      continue
    }
    foreach box [dict get $obstructed $layer] {
      lassign $box - ox0 oy0 ox1 oy1
      if {$ox0 < $px1 && $px0 < $ox1 && $oy0 < $py1 && $py0 < $oy1} {
        lappend faults "one over $name"
        break
      }
    }
  }
}
verdict obstructions [expr {[llength $faults] == 0}] \
  "[expr {[llength $faults] ? [join [lrange $faults 0 5] {, }] : "on $::env(HANDOFF_OBSTRUCTION_LAYERS), clear of every pin"}]"

puts "abstract check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
