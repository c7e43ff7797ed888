read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the used spares and the nets that the change routed, from the stage's change list
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set used {}
set nets {}
set file [open $::env(IMAGE_CHANGES)]
foreach line [split [read $file] \n] {
  if {[regexp {^spares used: (.*)$} $line -> names]} {
    set used [split [string map {{, } ,} $names] ,]
  } elseif {[regexp {^net (\S+)} $line -> name]} {
    lappend nets $name
  }
}
close $file
if {![llength $used] || ![llength $nets]} {
  error "$::env(IMAGE_CHANGES) lists no used spare or no net"
}

# area: the used spares and a margin
set xs {}
set ys {}
foreach name $used {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in $::env(IMAGE_DEF)"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {$::env(IMAGE_MARGIN) * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]

# at least half as high as wide, as the picture is drawn
set grow [expr {max(0.0, 0.5 * ([lindex $area 2] - [lindex $area 0]) - ([lindex $area 3] - [lindex $area 1])) / 2}]
lset area 1 [expr {[lindex $area 1] - $grow}]
lset area 3 [expr {[lindex $area 3] + $grow}]

proc outside {x0 y0 x1 y1} {
  lassign $::area ax0 ay0 ax1 ay1
  expr {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1}
}

# every cell in the area by kind, and the changed nets, whose wires the picture takes from the DEF
set out [open $::env(IMAGE_CELLS) w]
puts $out "area $area"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  if {[outside {*}$corners]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$name in $used} {
    set kind used
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[[$inst getMaster] isBlock]} {
    set kind macro
  } elseif {[regexp {__(fill|decap|tapvpwrvgnd)_} $master]} {
    set kind filler
  } else {
    set kind logic
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [string match *ring_clk* [[$clock getNet] getName]]} {
      set kind ring
    }
  }
  puts $out "$kind [join $corners]"
}
foreach name $nets {
  puts $out "net $name"
}
close $out
puts "ring node picture: area [lmap value $area {format %.0f $value}] um, [llength $used] used spares"
