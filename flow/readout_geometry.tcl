set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8

# entry registers by entry and bit
set entry_flops {}
set entries {}
set bits {}
foreach inst [$block getInsts] {
  if {[regexp {^u_readout\.g_entry\[(\d+)\]\.entry_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> entry bit]} {
    set entry_flop($entry,$bit) $inst
    lappend entry_flops $inst
    dict set entries $entry 1
    dict set bits $bit 1
  }
}
set entries [lsort -integer [dict keys $entries]]
set bits [lsort -integer [dict keys $bits]]
if {[llength $entry_flops] == 0 || [llength $entry_flops] != [llength $entries] * [llength $bits]} {
  error "readout entries: [llength $entry_flops] registers for [llength $entries] entries of [llength $bits] bits"
}
set flop_master [[lindex $entry_flops 0] getMaster]
foreach inst $entry_flops {
  if {[$inst getMaster] ne $flop_master} {
    error "readout entries: [$inst getName] is a [[$inst getMaster] getName], not a [$flop_master getName]"
  }
}

# rows of the gap
set west [[find_macro u_slot_b/u_bank2/u_sram/u_macro $bank_master] getBBox]
set east [[find_macro u_slot_b/u_bank3/u_sram/u_macro $bank_master] getBBox]
set gap_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] && [$box yMin] >= [$west yMin] && [$box yMax] <= [$west yMax]} {
    lappend gap_rows [list [$box yMin] $row]
  }
}
set gap_rows [lmap entry [lsort -integer -index 0 $gap_rows] {lindex $entry 1}]

# free sites of each gap row
# A register keeps the placement padding clear on both sides. The tap cells
# count with their own padding too, so a register stays two paddings clear
# of them.
set site [[lindex $gap_rows 0] getSite]
set site_width [$site getWidth]
set padding $::env(PLACE_PADDING)
set flop_sites [expr {[$flop_master getWidth] / $site_width}]
set gap_x0 [[[lindex $gap_rows 0] getBBox] xMin]
set gap_x1 [[[lindex $gap_rows 0] getBBox] xMax]
set gap_y0 [[[lindex $gap_rows 0] getBBox] yMin]
set gap_y1 [[[lindex $gap_rows end] getBBox] yMax]
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] > $gap_x0 && [$box xMin] < $gap_x1 && [$box yMax] > $gap_y0 && [$box yMin] < $gap_y1} {
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
proc row_slots {row} {
  global taken site_width padding flop_sites
  set box [$row getBBox]
  set origin [$box xMin]
  set blocked {}
  if {[dict exists $taken [$box yMin]]} {
    foreach span [dict get $taken [$box yMin]] {
      lassign $span x0 x1
      lappend blocked [list [expr {($x0 - $origin) / $site_width - 2 * $padding}] \
        [expr {($x1 - $origin + $site_width - 1) / $site_width + 2 * $padding}]]
    }
  }
  set blocked [lsort -integer -index 0 $blocked]
  set sites [expr {([$box xMax] - $origin) / $site_width}]
  set slots {}
  set x $padding
  while {$x + $flop_sites + $padding <= $sites} {
    set clear 1
    foreach span $blocked {
      lassign $span x0 x1
      if {$x < $x1 && $x + $flop_sites > $x0} {
        set x $x1
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend slots [expr {$origin + $x * $site_width}]
      incr x [expr {$flop_sites + 2 * $padding}]
    }
  }
  return $slots
}

# geometry
# Each entry takes the same few rows, with its bits side by side, so that a
# bit lies at one x in every entry and the read select of each bit runs up a
# column. The entries share the gap's height out evenly, an even number of
# rows each, so that every entry starts on a row of the same orientation and
# tap pattern. The rows that an entry does not fill hold the read mux.
set slots_per_row [llength [row_slots [lindex $gap_rows 0]]]
set flop_rows [expr {int(ceil(double([llength $bits]) / $slots_per_row))}]
set columns [expr {int(ceil(double([llength $bits]) / $flop_rows))}]
set pitch [expr {[llength $gap_rows] / [llength $entries] / 2 * 2}]
if {$pitch < $flop_rows} {
  error "readout entries: [llength $entries] entries of $flop_rows rows need more than the gap's [llength $gap_rows] rows"
}
set first_row [expr {([llength $gap_rows] - $pitch * [llength $entries]) / 2}]
