set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_INPUT_DB)
read_sdc $::env(HANDOFF_LIBERTY_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name [[ord::get_db_block] getName] $::env(HANDOFF_LIBERTY)
