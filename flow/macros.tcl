set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_2kbyte_1rw1r_32x512_8

# the two rows, west to east
set north_row {}
foreach bank {0 1} {
  lappend north_row [find_macro u_slot_a/u_bank$bank/u_sram/u_macro $bank_master]
}
foreach line {0 1} {
  lappend north_row [find_macro u_linebuf/u_lb$line/u_macro $line_master]
}
foreach bank {2 3 4} {
  lappend north_row [find_macro u_slot_a/u_bank$bank/u_sram/u_macro $bank_master]
}
set south_row {}
foreach bank {0 1 2 3 4} {
  lappend south_row [find_macro u_slot_b/u_bank$bank/u_sram/u_macro $bank_master]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && $inst ni $north_row && $inst ni $south_row} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_right - $core_left}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# spacing along each row
# The north row spreads its seven macros evenly, with the same space at both
# ends of the core. The south row keeps its middle gap for the readout and
# shares the rest out among its other four spaces.
set north_width 0.0
foreach inst $north_row {
  set north_width [expr {$north_width + [macro_width $inst]}]
}
set north_space [expr {($core_width - $north_width) / ([llength $north_row] + 1)}]

set south_width $::env(SOUTH_GAP)
foreach inst $south_row {
  set south_width [expr {$south_width + [macro_width $inst]}]
}
set south_space [expr {($core_width - $south_width) / ([llength $south_row])}]

foreach {row space} [list north $north_space south $south_space] {
  if {$space < $::env(MACRO_CHANNEL) || $space < $::env(EDGE_CHANNEL)} {
    error [format "%s row: spaces of %.1f um, below the channel of %s um" $row $space $::env(MACRO_CHANNEL)]
  }
}

# heights
# Every top edge sits about 1 um above an edge of the global-routing grid.
# Edges 2.5 um or more above one left partly covered cells at the pins that
# overflowed.
set pitch $::env(GCELL_PITCH)
set offset $::env(GCELL_OFFSET)
set north_top [expr {floor(($core_top - $::env(EDGE_CHANNEL) - $offset) / $pitch) * $pitch + $offset}]

proc snap_site {x} {
  global core_left site_width
  return [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
}

# north row, mirrored so that dout1 faces the band
set x [expr {$core_left + $north_space}]
foreach inst $north_row {
  set height [macro_height $inst]
  set y [expr {$north_top - $height}]
  place_macro -macro_name [$inst getName] -location [list [snap_site $x] $y] -orientation MX
  set x [expr {$x + [macro_width $inst] + $north_space}]
}

# south row, upright so that dout1 faces the band
set x [expr {$core_left + $south_space}]
set index 0
foreach inst $south_row {
  set height [macro_height $inst]
  set south_top [expr {ceil(($core_bottom + $::env(EDGE_CHANNEL) + $height - $offset) / $pitch) * $pitch + $offset}]
  place_macro -macro_name [$inst getName] -location [list [snap_site $x] [expr {$south_top - $height}]] -orientation R0
  set x [expr {$x + [macro_width $inst] + $south_space}]
  if {$index == 2} {
    set x [expr {$x - $south_space + $::env(SOUTH_GAP)}]
  }
  incr index
}

# channels between macros
# Soft blockages keep global placement out of the channels between macros of
# one row, which the write paths and the band's wires cross, so that their
# mouths stay open for routing. The south row's middle gap is left free.
set pairs {}
foreach left [lrange $north_row 0 end-1] right [lrange $north_row 1 end] {
  lappend pairs $left $right
}
foreach index {0 1 3} {
  lappend pairs [lindex $south_row $index] [lindex $south_row $index+1]
}
foreach {left right} $pairs {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set y_low [expr {min([$left_box yMin], [$right_box yMin])}]
  set y_high [expr {max([$left_box yMax], [$right_box yMax])}]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] $y_low [$right_box xMin] $y_high]
  $blockage setSoft
}

puts "macros:"
foreach inst [concat $north_row $south_row] {
  set box [$inst getBBox]
  puts [format "  %-36s %-4s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
