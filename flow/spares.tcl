set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_2kbyte_1rw1r_32x512_8

# mix of one island
set mix {}
foreach {type cell count} $::env(SPARE_MIX) {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: $cell is not an approved cell"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend mix $type $copy $master
  }
}
set tie_master [$db findMaster $::env(SPARE_TIE)]
if {$tie_master eq "NULL"} {
  error "spares: $::env(SPARE_TIE) is not an approved cell"
}

# floorplan by query
set north_row {}
foreach path {u_slot_a/u_bank0 u_slot_a/u_bank1 u_slot_a/u_bank2 u_slot_a/u_bank3 u_slot_a/u_bank4} {
  lappend north_row [[find_macro $path/u_sram/u_macro $bank_master] getBBox]
}
set line_boxes {}
foreach line {0 1} {
  lappend line_boxes [[find_macro u_linebuf/u_lb$line/u_macro $line_master] getBBox]
}
set south_row {}
foreach path {u_slot_b/u_bank0 u_slot_b/u_bank1 u_slot_b/u_bank2 u_slot_b/u_bank3 u_slot_b/u_bank4} {
  lappend south_row [[find_macro $path/u_sram/u_macro $bank_master] getBBox]
}
set north_boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [concat $north_row $line_boxes]]

set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]
set band_bottom [tcl::mathfunc::max {*}[lmap box $south_row {$box yMax}]]
set band_top [tcl::mathfunc::min {*}[lmap box $north_boxes {$box yMin}]]
set north_bottom [tcl::mathfunc::max {*}[lmap box $north_boxes {$box yMax}]]
set south_top [tcl::mathfunc::min {*}[lmap box $south_row {$box yMin}]]
set line_left [[lindex $line_boxes 0] xMin]
set line_right [[lindex $line_boxes 1] xMax]
set gap_left [[lindex $south_row 2] xMax]
set gap_right [[lindex $south_row 3] xMin]
set ring_left $line_right
set ring_right [[lindex $north_row 3] xMin]

set lanes {}
foreach region [$block getRegions] {
  if {[regexp {^u_lane(\d+)$} [$region getName] -> lane]} {
    foreach box [$region getBoundaries] {
      lappend lanes $lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
if {[llength $lanes] == 0} {
  error "spares: no lane regions"
}

# island centres
# Each standard-cell region gets a row of islands at an even pitch: the band
# three rows of islands (the north slices, the lanes and the south slices), each edge
# channel one, the south gap three, and each channel between two macros or
# between a macro and the core's edge one island at half its height.
set um [expr {double($dbu)}]
set centres {}
proc spread {x0 x1 pitch} {
  set count [expr {max(1, round(($x1 - $x0) / $pitch))}]
  set step [expr {($x1 - $x0) / double($count)}]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    lappend places [expr {round($x0 + $step * ($index + 0.5))}]
  }
  return $places
}

proc band_region {x y row} {
  global lanes line_left line_right gap_left gap_right ring_left ring_right
  foreach {lane x0 y0 x1 y1} $lanes {
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return lane$lane
    }
  }
  switch $row {
    north {
      if {$x >= $line_left && $x < $line_right} {
        return linebuf
      }
      if {$x >= $ring_left && $x < $ring_right} {
        return ring
      }
      return slot_a
    }
    middle {
      return xbar
    }
    south {
      if {$x >= $gap_left && $x < $gap_right} {
        return xbar
      }
      return slot_b
    }
  }
}

set band_pitch [expr {$::env(SPARE_BAND_PITCH) * $um}]
set edge_pitch [expr {$::env(SPARE_EDGE_PITCH) * $um}]
set gap_pitch [expr {$::env(SPARE_GAP_PITCH) * $um}]
set inset [expr {$::env(SPARE_BAND_INSET) * $um}]
foreach {row y} [list south [expr {$band_bottom + $inset}] middle [expr {($band_bottom + $band_top) / 2}] \
  north [expr {$band_top - $inset}]] {
  foreach x [spread $core_left $core_right $band_pitch] {
    lappend centres [band_region $x $y $row] $x [expr {round($y)}] 2
  }
}

set y [expr {round(($north_bottom + $core_top) / 2.0)}]
foreach x [spread $core_left $core_right $edge_pitch] {
  lappend centres [expr {$x >= $line_left && $x < $line_right ? "pix_in" : "slot_a"}] $x $y 2
}
set y [expr {round(($core_bottom + $south_top) / 2.0)}]
foreach {x0 x1 region} [list $core_left $gap_left slot_b $gap_left $gap_right readout $gap_right $core_right slot_b] {
  foreach x [spread $x0 $x1 $edge_pitch] {
    lappend centres $region $x $y 2
  }
}

set edges [list $core_left]
foreach box $north_boxes {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges $core_right
foreach {x0 x1} $edges {
  set region [expr {$x1 > $line_left && $x0 < $line_right ? "linebuf" : "slot_a"}]
  lappend centres $region [expr {($x0 + $x1) / 2}] [expr {round(($band_top + $north_bottom) / 2.0)}] 3
}
set edges [list $core_left]
foreach box $south_row {
  lappend edges [$box xMin] [$box xMax]
}
lappend edges $core_right
foreach {x0 x1} $edges {
  if {$x0 >= $gap_left && $x1 <= $gap_right} {
    continue
  }
  lappend centres slot_b [expr {($x0 + $x1) / 2}] [expr {round(($south_top + $band_bottom) / 2.0)}] 3
}

set gap_height [expr {$band_bottom - $south_top}]
foreach share {0.35 0.75} {
  foreach x [spread $gap_left $gap_right $gap_pitch] {
    lappend centres readout $x [expr {round($south_top + $share * $gap_height)}] 2
  }
}

# rows that an island may take
# Rows are cut at the macros, so a level of rows is kept by its y with its
# pieces. In the south gap the rows of the readout entries' registers are kept free,
# so that every entry finds its sites at the same x. Islands there take the
# rows of an entry's read mux, or the rows outside the entries.
array set pieces {}
foreach row [$block getRows] {
  lappend pieces([[$row getBBox] yMin]) $row
}
set levels [lsort -integer [array names pieces]]
array set register_row {}
if {$::env(READOUT_ROWS)} {
  source flow/readout_geometry.tcl
  set register_row([lindex $gap_rows 0]) 1
  for {set index 0} {$index < [llength $entries]} {incr index} {
    for {set line 0} {$line < $flop_rows} {incr line} {
      set register_row([lindex $gap_rows [expr {$first_row + $index * $pitch + $line}]]) 1
    }
  }
}

# the piece of a level that holds x, if any
proc piece_at {level x} {
  global pieces
  foreach row $pieces($level) {
    if {$x >= [[$row getBBox] xMin] && $x < [[$row getBBox] xMax]} {
      return $row
    }
  }
  return ""
}

# taken spans of each level: fixed cells, and macros with their halo
set halo [expr {$::env(MACRO_HALO) * $um}]
set row_height [[[lindex $pieces([lindex $levels 0]) 0] getBBox] dy]
array set taken_spans {}
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? int($halo) : 0}]
  set first [expr {max(0, ([$box yMin] - $margin - [lindex $levels 0]) / $row_height)}]
  set last [expr {min([llength $levels] - 1, ([$box yMax] + $margin - [lindex $levels 0] - 1) / $row_height)}]
  for {set index $first} {$index <= $last} {incr index} {
    lappend taken_spans([lindex $levels $index]) [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]]
  }
}

# first site at or after x on a level where a cell of width w lies on one row
# and keeps two free sites on each side of it, with its row. Two sites keep
# the placement padding of the cell and of its neighbour clear, as the
# placement check asks of every cell.
proc free_site {level x width} {
  global pieces taken_spans
  set spans [expr {[info exists taken_spans($level)] ? $taken_spans($level) : {}}]
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pieces($level)] {
    if {[info exists ::register_row($row)]} {
      continue
    }
    set site_width [[$row getSite] getWidth]
    set origin [[$row getBBox] xMin]
    set clearance [expr {2 * $site_width}]
    set start [expr {max($x, $origin + $clearance)}]
    set place [expr {$origin + int(ceil(double($start - $origin) / $site_width)) * $site_width}]
    while {$place + $width + $clearance <= [[$row getBBox] xMax]} {
      set clear 1
      foreach span $spans {
        lassign $span x0 x1
        if {$place - $clearance < $x1 && $place + $width + $clearance > $x0} {
          set place [expr {$origin + int(ceil(double($x1 + $clearance - $origin) / $site_width)) * $site_width}]
          set clear 0
          break
        }
      }
      if {$clear} {
        return [list $place $row]
      }
    }
  }
  return {}
}

# the lowest of a run of levels for an island at x and y whose pieces at x
# hold no entry registers
proc level_run {x y count} {
  global levels register_row
  set best ""
  set best_distance inf
  for {set index 0} {$index + $count <= [llength $levels]} {incr index} {
    set run [lrange $levels $index [expr {$index + $count - 1}]]
    set free 1
    foreach level $run {
      set row [piece_at $level $x]
      if {$row eq "" || [info exists register_row($row)]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    set distance [expr {abs(([lindex $run 0] + [lindex $run end]) / 2 - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# islands
# Each island's cells are split over two rows, or three in the narrow
# channels between macros, side by side around the centre, with two free sites between cells. The inputs of every cell, the
# flops' clock, data and scan pins too, are tied low by the island's own tie
# cell, and the outputs stay open.
set numbers {}
set islands 0
set cells 0
foreach {region x y count} $centres {
  set number [expr {[dict exists $numbers $region] ? [dict get $numbers $region] : 0}]
  dict set numbers $region [expr {$number + 1}]
  set prefix [format "spare_%s_%02d" $region $number]

  set index [level_run $x $y $count]
  if {$index eq ""} {
    error "spares: no $count free rows for $prefix"
  }
  set run [lrange $levels $index [expr {$index + $count - 1}]]
  set members [list tie 0 $tie_master {*}$mix]
  set widths [lrepeat $count 0]
  set order {}
  foreach {type copy master} $members {
    set side [lsearch -exact $widths [tcl::mathfunc::min {*}$widths]]
    lset widths $side [expr {[lindex $widths $side] + [$master getWidth] + 920}]
    lappend order $side $type $copy $master
  }

  set cursor [lmap width $widths {expr {$x - $width / 2}}]
  set tie_net [odb::dbNet_create $block ${prefix}_lo]
  foreach {side type copy master} $order {
    set level [lindex $run $side]
    set width [$master getWidth]
    lassign [free_site $level [lindex $cursor $side] $width] place row
    if {$place eq "" || abs($place - $x) > 60 * $dbu} {
      error "spares: no room for ${prefix}_${type}_$copy near x [expr {$x / $um}] y [expr {$level / $um}] um"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_${type}_$copy]
    $inst setOrient [$row getOrient]
    $inst setLocation $place [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend taken_spans($level) [list $place [expr {$place + $width}]]
    lset cursor $side [expr {$place + $width}]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$type eq "tie"} {
        if {[$mterm getName] eq "LO"} {
          $iterm connect $tie_net
        }
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    # The tree builder stops on a flop that may not be touched, so only
    # the gates and the tie cells are marked.
    if {$type ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr cells
  }
  $tie_net setDoNotTouch 1
  incr islands
}
global_connect

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        error "spares: [$inst getName] has no supply on [[$iterm getMTerm] getName]"
      }
    }
  }
}

set summary {}
foreach region [lsort [dict keys $numbers]] {
  lappend summary "$region [dict get $numbers $region]"
}
puts "spares: $islands islands, $cells cells ([join $summary {, }])"
