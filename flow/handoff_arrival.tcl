set_thread_count $::env(HANDOFF_THREADS)
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_LAYOUT_DB)
read_spef $::env(HANDOFF_SPEF)

# arrivals of the routed trees
# The constraints get each clock's mean arrival from the helper while they are read. They are read here
# as sign-off reads them, with the trees marked as built, and the figures that they got are written out.
set sdc $::env(HANDOFF_MODE_SDC)
set channel [open $sdc]
set asked [regexp -all -inline -line {^\s*set\s+(\S+)\s+\[mean_clock_arrival\s+(\S+)} [read $channel]]
close $channel
if {[llength $asked] == 0} {
  error "$sdc asks for no mean clock arrival"
}

set ::clock_tree_built 1
source $sdc

set out [open $::env(HANDOFF_ARRIVAL) w]
foreach {line variable clock} $asked {
  puts $out "$clock [set ::$variable]"
}
close $out
