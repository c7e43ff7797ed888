source flow/readout_geometry.tcl

# bit order from the global placement, west to east
set order {}
foreach bit $bits {
  set sum 0.0
  foreach entry $entries {
    set sum [expr {$sum + [lindex [$entry_flop($entry,$bit) getLocation] 0]}]
  }
  lappend order [list [expr {$sum / [llength $entries]}] $bit]
}
set order [lmap entry [lsort -real -index 0 $order] {lindex $entry 1}]

# registers on their sites
# Each row's window of slots is centred in the gap. The registers stay fixed
# until placement has legalized the cells around them.
set index 0
foreach entry $entries {
  for {set line 0} {$line < $flop_rows} {incr line} {
    set row [lindex $gap_rows [expr {$first_row + $index * $pitch + $line}]]
    set slots [row_slots $row]
    set start [expr {([llength $slots] - $columns) / 2}]
    if {$start < 0} {
      error "readout entries: row [$row getName] has [llength $slots] free sites for $columns registers"
    }
    for {set column 0} {$column < $columns} {incr column} {
      set position [expr {$column * $flop_rows + $line}]
      if {$position >= [llength $order]} {
        break
      }
      set inst $entry_flop($entry,[lindex $order $position])
      $inst setOrient [$row getOrient]
      $inst setLocation [lindex $slots [expr {$start + $column}]] [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      set entry_site($inst) [$inst getLocation]
      if {$index > 0 && [lindex $entry_site($inst) 0] != [lindex $entry_site($entry_flop([lindex $entries 0],[lindex $order $position])) 0]} {
        error "readout entries: bit [lindex $order $position] of entry $entry lies at another x than in entry [lindex $entries 0]"
      }
    }
  }
  incr index
}
set box_x0 inf
set box_x1 -inf
foreach inst $entry_flops {
  set box_x0 [expr {min($box_x0, [[$inst getBBox] xMin])}]
  set box_x1 [expr {max($box_x1, [[$inst getBBox] xMax])}]
}
set bottom [[[lindex $gap_rows $first_row] getBBox] yMin]
set top [[[lindex $gap_rows [expr {$first_row + $pitch * [llength $entries] - 1}]] getBBox] yMax]
puts [format "readout entries: %d entries of %d bits in %d of %d gap rows, %d rows each with %d registers a row,\
  box %.1f %.1f %.1f %.1f um" [llength $entries] [llength $bits] [expr {$pitch * [llength $entries]}] [llength $gap_rows] \
  $pitch $columns [expr {$box_x0 / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$box_x1 / double($dbu)}] \
  [expr {$top / double($dbu)}]]
