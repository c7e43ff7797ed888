read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $::env(NETLIST_FILE)
