# clock distribution
# clk enters at the west edge. A buffered trunk takes it along the middle of
# the band to the middle of the block, and a binary tree of equal branches
# along the same line takes it on to one tap in the middle of each column of
# the core. Every register, clock gate and SRAM clock pin of a column hangs on
# that column's tap, and the tree builder grows a local tree under each tap
# and each gate. Every tap is thus the same wire length and the same number
# of buffers from the pin, and two registers share the whole trunk and the
# branches down to the split between their columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_cells {}
set tap_nets {}
if {$::env(CLOCK_TAPS) == 0} {
  return
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]

# middle of the band
set south_top -inf
set north_bottom inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle} {
      set south_top [expr {max($south_top, [$box yMax])}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin])}]
    }
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_CELL)]
if {$tree_master eq "NULL"} {
  error "no master $::env(CLOCK_TREE_CELL)"
}

proc clock_buffer {name x y input} {
  global block dbu tree_master tree_cells
  set inst [odb::dbInst_create $block $tree_master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input
    } else {
      $iterm connect $output
    }
  }
  lappend tree_cells $inst
  return $output
}

# A wire along the band from one x to another, with a repeater at least
# every CLOCK_REPEATER_SPACING and the last one at the far end.
proc clock_wire {name from to input} {
  global spine_y
  set steps [expr {max(1, int(ceil(abs($to - $from) / $::env(CLOCK_REPEATER_SPACING))))}]
  set net $input
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($steps)}]
    set net [clock_buffer ${name}_$step $x $spine_y $net]
  }
  return $net
}

# sinks by column
set taps $::env(CLOCK_TAPS)
set column_width [expr {($core_right - $core_left) / $taps}]
set clock_net [$block findNet clk]
array unset column_sinks
foreach iterm [$clock_net getITerms] {
  set box [[$iterm getInst] getBBox]
  set x [expr {[$box xCenter] / double($dbu)}]
  set column [expr {min($taps - 1, max(0, int(($x - $core_left) / $column_width)))}]
  lappend column_sinks($column) $iterm
}

# trunk
set middle [expr {($core_left + $core_right) / 2}]
set pin_box [[lindex [$clock_net getBTerms] 0] getBBox]
set trunk [clock_buffer clock_trunk_0 [expr {$core_left + 5}] [expr {[$pin_box yCenter] / double($dbu)}] $clock_net]
set trunk [clock_wire clock_trunk $core_left $middle $trunk]

# branches
# Each level halves the columns that a node serves and moves to the middle
# of each half, so every path from the middle to a tap has the same length.
set nodes [list [list $middle 0 $taps $trunk]]
set level 0
while {[llength $nodes] < $taps} {
  incr level
  set next {}
  foreach node $nodes {
    lassign $node x first count net
    set half [expr {$count / 2}]
    foreach part [list $first [expr {$first + $half}]] {
      set target [expr {$core_left + ($part + $half / 2.0) * $column_width}]
      lappend next [list $target $part $half [clock_wire clock_branch_${level}_$part $x $target $net]]
    }
  }
  set nodes $next
}

# taps
foreach node $nodes {
  lassign $node x column count net
  $net rename clock_tap_$column
  foreach iterm $column_sinks($column) {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets clock_tap_$column
  puts [format "clock tap %d at %.0f um: %d sinks" $column $x [llength $column_sinks($column)]]
}
puts "clock distribution: [llength $tree_cells] buffers from the pin to [llength $tap_nets] taps, band middle at [format %.1f $spine_y] um"
