set_thread_count $::env(HANDOFF_THREADS)
read_db $::env(HANDOFF_INPUT_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

# netlist for chip LVS
write_verilog -include_pwr_gnd -remove_cells $::env(HANDOFF_LVS_OMITTED_CELLS) $::env(HANDOFF_POWER_NETLIST)

proc um {value} {
  format %.3f [expr {double($value) / $::dbu}]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  set origin_x [lindex $::die_box 0]
  set origin_y [lindex $::die_box 1]
  return "RECT [um [expr {$x0 - $origin_x}]] [um [expr {$y0 - $origin_y}]] [um [expr {$x1 - $origin_x}]] [um [expr {$y1 - $origin_y}]] ;"
}

# The die less the holes, as rectangles: cut into horizontal slabs at every hole edge, and slabs that are
# left open at the same x spans merged upwards.
proc free_rects {holes} {
  lassign $::die_box left bottom right top
  set ys [list $bottom $top]
  foreach hole $holes {
    lappend ys [lindex $hole 1] [lindex $hole 3]
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  set open {}
  set open_from $bottom
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$y0 <= $low && $y1 >= $high} {
        lappend covered [list $x0 $x1]
      }
    }
    set spans {}
    set x $left
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend spans [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $right} {
      lappend spans [list $x $right]
    }
    if {$spans ne $open} {
      foreach span $open {
        lappend rects [list [lindex $span 0] $open_from [lindex $span 1] $low]
      }
      set open $spans
      set open_from $low
    }
  }
  foreach span $open {
    lappend rects [list [lindex $span 0] $open_from [lindex $span 1] $top]
  }
  return $rects
}

# pins
set signal_pins {}
set supply_pins {}
set supply_layer $::env(HANDOFF_SUPPLY_LAYER)
set pin_shapes {}
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set shapes [lsearch -all -inline -index 0 -exact $shapes $supply_layer]
    lappend supply_pins $bterm
  } else {
    lappend signal_pins $bterm
  }
  if {[llength $shapes] == 0} {
    error "port $name has no shape[expr {[$bterm getSigType] in {POWER GROUND} ? " on $supply_layer" : ""}]"
  }
  dict set pin_shapes $name $shapes
}
if {[llength $supply_pins] == 0} {
  error "the block has no supply port"
}

# Gate and diffusion areas seen from each signal port, so that the chip's antenna repair counts the
# cells behind the block's edge.
proc antenna_areas {bterm} {
  set gate 0.0
  set diffusion 0.0
  foreach iterm [[$bterm getNet] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel]} {
      foreach pair [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {$gate + [lindex $pair 0]}]
      }
    }
    foreach pair [$mterm getDiffArea] {
      set diffusion [expr {$diffusion + [lindex $pair 0]}]
    }
  }
  return [list $gate $diffusion]
}

# abstract
set out [open $::env(HANDOFF_LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  ORIGIN 0 0 ;"
puts $out "  FOREIGN $design 0 0 ;"
puts $out "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

foreach bterm [concat $signal_pins $supply_pins] {
  set name [$bterm getName]
  puts $out "  PIN $name"
  puts $out "    DIRECTION [$bterm getIoType] ;"
  puts $out "    USE [$bterm getSigType] ;"
  if {$bterm in $signal_pins} {
    lassign [antenna_areas $bterm] gate diffusion
    if {$gate > 0} {
      puts $out [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diffusion > 0} {
      puts $out [format "    ANTENNADIFFAREA %.4f ;" $diffusion]
    }
  }
  puts $out "    PORT"
  set layer ""
  foreach shape [lsort -index 0 [dict get $pin_shapes $name]] {
    if {[lindex $shape 0] ne $layer} {
      set layer [lindex $shape 0]
      puts $out "      LAYER $layer ;"
    }
    puts $out "        [rect [lrange $shape 1 4]]"
  }
  puts $out "    END"
  puts $out "  END $name"
}

# Each routing layer is blocked over the whole die but for one track pitch around every pin on it,
# so that a chip wire can land on the pin from outside the edge.
puts $out "  OBS"
set obstructions 0
foreach layer_name $::env(HANDOFF_OBSTRUCTION_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "no layer $layer_name"
  }
  set clearance [$layer getPitch]
  set holes {}
  dict for {name shapes} $pin_shapes {
    foreach shape [lsearch -all -inline -index 0 -exact $shapes $layer_name] {
      lassign $shape - x0 y0 x1 y1
      lassign $die_box left bottom right top
      lappend holes [list [expr {max($left, $x0 - $clearance)}] [expr {max($bottom, $y0 - $clearance)}] \
        [expr {min($right, $x1 + $clearance)}] [expr {min($top, $y1 + $clearance)}]]
    }
  }
  puts $out "    LAYER $layer_name ;"
  foreach box [free_rects $holes] {
    puts $out "      [rect $box]"
    incr obstructions
  }
}
puts $out "  END"
puts $out "END $design\n\nEND LIBRARY"
close $out

set supply_shapes 0
foreach bterm $supply_pins {
  incr supply_shapes [llength [dict get $pin_shapes [$bterm getName]]]
}
puts "abstract: [um [$die dx]] x [um [$die dy]] um, [llength $signal_pins] signal pins,\
 [join [lmap bterm $supply_pins {$bterm getName}] { and }] in $supply_shapes shapes on $supply_layer,\
 $obstructions obstruction rectangles on $::env(HANDOFF_OBSTRUCTION_LAYERS)"
