set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# band between the macro rows
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_2kbyte_1rw1r_32x512_8
set band_bottom 0
set band_top [[$block getDieArea] yMax]
foreach bank {0 1 2 3 4} {
  set north_box [[find_macro u_slot_a/u_bank$bank/u_sram/u_macro $bank_master] getBBox]
  set south_box [[find_macro u_slot_b/u_bank$bank/u_sram/u_macro $bank_master] getBBox]
  set band_top [expr {min($band_top, [$north_box yMin])}]
  set band_bottom [expr {max($band_bottom, [$south_box yMax])}]
}
set line_left [[[find_macro u_linebuf/u_lb0/u_macro $line_master] getBBox] xMin]
set line_right [[[find_macro u_linebuf/u_lb1/u_macro $line_master] getBBox] xMax]
foreach line {0 1} {
  set band_top [expr {min($band_top, [[[find_macro u_linebuf/u_lb$line/u_macro $line_master] getBBox] yMin])}]
}
set gap_left [[[find_macro u_slot_b/u_bank2/u_sram/u_macro $bank_master] getBBox] xMax]
set gap_right [[[find_macro u_slot_b/u_bank3/u_sram/u_macro $bank_master] getBBox] xMin]

# lane cells
# Synthesis flattens the lanes and names only their registers. Each lane
# takes its named registers and the logic whose fan-out reaches its own
# registers alone, traced back to the nearest register, macro or port.
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"}]
}

# Registers count at the size of their scan twins, which replace them before
# placement.
proc placed_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [$master getName] -> drive]} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  }
  return [expr {double([$master getWidth]) * [$master getHeight]}]
}

array set owner {}
foreach lane {0 1 2 3} {
  set stack {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_lane$lane\[./\]" [$inst getName]]} {
      set owner($inst) $lane
      lappend stack $inst
    }
  }
  while {[llength $stack]} {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        if {[is_boundary $source] && ![info exists owner($source)]} {
          continue
        }
        if {[info exists owner($source)]} {
          if {$owner($source) != $lane} {
            set owner($source) shared
          }
          continue
        }
        set owner($source) $lane
        lappend stack $source
      }
    }
  }
}

set lane_cells {}
set lane_area {}
foreach lane {0 1 2 3} {
  set cells {}
  set area 0.0
  foreach {inst owned} [array get owner] {
    if {$owned eq $lane} {
      lappend cells $inst
      set area [expr {$area + [placed_area $inst]}]
    }
  }
  if {[llength $cells] == 0} {
    error "no cells found in u_lane$lane"
  }
  lappend lane_cells $cells
  lappend lane_area $area
}

# one region per lane
# The four regions stand side by side in the middle of the band, between the
# line buffers and the readout gap. Each takes the middle 70% of the band's
# height, which leaves its edges to the bank slices, and is as wide as its
# cells need at the lane density.
set region_height [expr {0.7 * ($band_top - $band_bottom)}]
set region_bottom [expr {($band_top + $band_bottom - $region_height) / 2}]
set region_width [expr {[tcl::mathfunc::max {*}$lane_area] / $::env(LANE_DENSITY) / $region_height}]
set middle [expr {($line_left + $line_right + $gap_left + $gap_right) / 4}]
set x [expr {$middle - 2 * $region_width}]
foreach lane {0 1 2 3} cells $lane_cells area $lane_area {
  set region [odb::dbRegion_create $block u_lane$lane]
  odb::dbBox_create $region [expr {round($x)}] [expr {round($region_bottom)}] \
    [expr {round($x + $region_width)}] [expr {round($region_bottom + $region_height)}]
  set group [odb::dbGroup_create $region u_lane$lane]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "region u_lane%d: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" $lane [llength $cells] \
    [expr {$area / $dbu / $dbu}] [expr {$x / $dbu}] [expr {$region_bottom / $dbu}] \
    [expr {($x + $region_width) / $dbu}] [expr {($region_bottom + $region_height) / $dbu}]]
  set x [expr {$x + $region_width}]
}
