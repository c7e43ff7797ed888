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
# The die is the pin contract's. The die height h that solves
# (aspect h - 2m)(h - 2m) = core area, for the synthesized area at the
# starting utilization inside the margin m, is printed beside it, because the
# contract's outline was derived that way at RTL freeze.
set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set margin $::env(CORE_MARGIN)
set aspect $::env(CORE_ASPECT)
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set derived_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

set contract [open $::env(PIN_CONTRACT)]
set text [read $contract]
close $contract
if {![regexp -line {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$} $text -> die_width die_height]} {
  error "pin contract: no DIEAREA from the origin in $::env(PIN_CONTRACT)"
}
set die_width [expr {$die_width / double($dbu)}]
set die_height [expr {$die_height / double($dbu)}]
puts [format "outline: die %.2f x %.2f um from the pin contract, %.2f x %.2f um from the synthesized area" \
  $die_width $die_height [expr {$aspect * $derived_height}] $derived_height]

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

# rows against the contract
# The rows, cut at the macros, must be the contract's one for one, because
# the core follows from the margin setting rather than from the contract.
set contract_rows [lsort [regexp -all -inline -line {^ROW \S+ \S+ \d+ \d+ \S+ DO \d+ BY \d+ STEP \d+ \d+ ;$} $text]]
set rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set step [$row getSpacing]
  lappend rows [format "ROW %s %s %d %d %s DO %d BY 1 STEP %d 0 ;" [$row getName] [[$row getSite] getName] \
    $x $y [string map {R0 N MX FS} [$row getOrient]] [$row getSiteCount] $step]
}
if {[llength $contract_rows] == 0 || [lsort $rows] ne $contract_rows} {
  error "pin contract: the floorplan's [llength $rows] rows differ from the contract's [llength $contract_rows]"
}
puts "rows: [llength $rows], as in the pin contract"

run_hook floorplan_end
write_stage floorplan
