source flow/load.tcl

set block [ord::get_db_block]

# fill
# Only filler cells are placed, because decap cells placed after routing can
# break the spacing to the wires that already pass over their rows.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has unconnected shapes"
  }
}

# final views
write_stage tideway_hog
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(STAGE_DIR)/tideway_hog.v

# counts
set fill 0
set cells 0
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    incr fill
  } else {
    incr cells
  }
}
puts "final: $cells instances and $fill filler cells"
report_design_area
