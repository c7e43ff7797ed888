read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the ECO's cells and their neighbourhood
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(ECO_PREFIX)* $name] && ![string match $::env(ECO_PREFIX)fill* $name] || [string match u_ring.scratch* $name]} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {![llength $xs]} {
  error "no cell of the ECO in $::env(IMAGE_DEF)"
}
set margin [expr {$::env(IMAGE_MARGIN) * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]]

# every cell in the area, by kind, for the picture
set out [open $::env(IMAGE_CELLS) w]
puts $out "area $area"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x1 < [lindex $area 0] || $x0 > [lindex $area 2] || $y1 < [lindex $area 1] || $y0 > [lindex $area 3]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $::env(ECO_PREFIX)fill* $name]} {
    set kind eco_fill
  } elseif {[string match $::env(ECO_PREFIX)* $name] || [string match u_ring.scratch* $name]} {
    set kind eco
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} {
    set kind filler
  } else {
    set kind start
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match *ring_clk* [[$clock getNet] getName]]} {
      set kind ring
    }
  }
  puts $out "$kind $x0 $y0 $x1 $y1"
}
close $out
puts "ring node picture: area [lmap value $area {format %.0f $value}] um"
