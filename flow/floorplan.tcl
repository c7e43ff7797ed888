source flow/load.tcl

read_verilog $::env(FLOW_NETLIST)
link_design tideway_hog

# area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The die height h solves (aspect h - 2m)(h - 2m) = core area, so that the die
# has the given aspect and its core, inside the margin m, the starting
# utilization.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(CORE_ASPECT)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set die_width [expr {$aspect * $die_height}]
set die_height [expr {round($die_height * 100.0) / 100.0}]
set die_width [expr {round($die_width * 100.0) / 100.0}]

initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
make_tracks

set core [$block getCoreArea]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
puts [format "outline: die %.2f x %.2f um (%.3f mm2, aspect %.3f), core %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$die_width / $die_height}] \
  $core_width $core_height]
puts [format "outline: cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros, taps, lanes, pins and grid
source flow/macros.tcl

tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/regions.tcl
source flow/pins.tcl
source flow/grid.tcl

run_hook floorplan_end
write_stage floorplan
