read_db $::env(POWER_DB)

# The activity reader takes a '/' in a name for a level of hierarchy, so such a name would go unannotated.
set block [ord::get_db_block]
set slashed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string first / [$object getName]] >= 0} {
    incr slashed
  }
}
if {$slashed > 0} {
  error "$slashed instance and net names contain a '/'"
}

write_verilog -remove_cells $::env(POWER_PHYSICAL_CELLS) $::env(POWER_NETLIST)
