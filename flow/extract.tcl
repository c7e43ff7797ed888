set_thread_count $::env(EXTRACT_THREADS)
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistances
# The platform's technology LEF gives the cut layers no resistance, so each
# is taken from the kit's nominal technology LEF, as sign-off takes it.
set lef [open $::env(KIT_TECH_LEF)]
set layer ""
set cut 0
set cut_resistances {}
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
    set cut 0
  } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_resistances $layer $ohms
  }
}
close $lef
if {[dict size $cut_resistances] < 5} {
  error "found [dict size $cut_resistances] via resistances in $::env(KIT_TECH_LEF)"
}
dict for {layer ohms} $cut_resistances {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
