foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_liberty $::env(CHECK_MODEL)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)
read_sdc $::env(CHECK_SDC)
read_sdc $::env(CHECK_BOUNDARY)
set_operating_conditions -analysis_type on_chip_variation

set blocks [get_cells -hierarchical *]
if {[llength $blocks] != 1 || [get_property [lindex $blocks 0] is_hierarchical]} {
  error "the chip top must hold exactly one instance of the model"
}
puts "model: [get_full_name $blocks] is [get_property $blocks ref_name] from $::env(CHECK_MODEL)"

source scripts/check_handoff_ports.tcl
