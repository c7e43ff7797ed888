set_thread_count $::env(ROOM_THREADS)
read_db $::env(ROOM_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set margin [expr {$::env(ROOM_MARGIN) * $dbu}]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  expr {double($width) * $height}
}

proc box {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# windows: the rows within ROOM_MARGIN of each macro edge, where the macro's
# pins are met, and each lane region
set windows {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box $inst] x0 y0 x1 y1
  set name [regsub {\.u_sram\.u_macro$|\.u_macro$} [$inst getName] {}]
  dict set windows "$name south" [list $x0 [expr {$y0 - $margin}] $x1 $y0]
  dict set windows "$name north" [list $x0 $y1 $x1 [expr {$y1 + $margin}]]
  dict set windows "$name west" [list [expr {$x0 - $margin}] $y0 $x0 $y1]
  dict set windows "$name east" [list $x1 $y0 [expr {$x1 + $margin}] $y1]
}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    dict set windows "region [$region getName]" [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}

# row area in each window
set rows {}
foreach row [$block getRows] {
  lappend rows [box $row]
}
set totals {}
dict for {name window} $windows {
  set area 0.0
  foreach row $rows {
    set area [expr {$area + [overlap $window $row]}]
  }
  dict set totals $name row $area
  foreach kind {logic clock decap tap filler} {
    dict set totals $name $kind 0.0
  }
}

# what takes the room
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  if {[string match *decap* $master_name]} {
    set kind decap
  } elseif {[string match *tap* $master_name]} {
    set kind tap
  } elseif {[string match *fill* $master_name]} {
    set kind filler
  } else {
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
      }
    }
  }
  set inst_box [box $inst]
  dict for {name window} $windows {
    set area [overlap $window $inst_box]
    if {$area > 0} {
      dict set totals $name $kind [expr {[dict get $totals $name $kind] + $area}]
    }
  }
}

set report [open $::env(ROOM_REPORT) w]
puts $report "# $::env(ROOM_DB): row area within $::env(ROOM_MARGIN) um of each macro edge and in each lane region, in um2, and its share by kind"
puts $report [format "%-28s %9s %7s %7s %7s %7s %7s" window "row um2" logic clock decap tap free]
dict for {name figures} $totals {
  set area [dict get $figures row]
  if {$area <= 0} {
    continue
  }
  set used 0.0
  set line [format "%-28s %9.0f" $name [expr {$area / $dbu / $dbu}]]
  foreach kind {logic clock decap tap} {
    set share [expr {[dict get $figures $kind] / $area}]
    set used [expr {$used + $share}]
    append line [format " %6.1f%%" [expr {100 * $share}]]
  }
  append line [format " %6.1f%%" [expr {100 * (1 - $used - [dict get $figures filler] / $area)}]]
  puts $report $line
}
close $report
puts "room: written $::env(ROOM_REPORT)"
