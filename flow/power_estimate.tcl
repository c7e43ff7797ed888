set dir $::env(POWER_DIR)
set report $dir/power.rpt
set start [clock seconds]
set_thread_count $::env(FLOW_THREADS)

# typical corner
foreach lib $::env(FLOW_TYPICAL_LIBS) {
  read_liberty $lib
}
regexp {__([^/]+)\.lib$} [lindex $::env(FLOW_TYPICAL_LIBS) 0] -> corner
read_db $::env(POWER_DB)

# clocks
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# parasitics
# Without an extraction the wires are estimated from the global routes, with the platform's
# layer values that the flow's typical scenes take.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  source $::env(FLOW_RC_TCL)
  set_wire_rc -signal -layers $::env(SIGNAL_ESTIMATE_LAYERS)
  set_wire_rc -clock -layers $::env(CLOCK_ESTIMATE_LAYERS)
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
}

# Tie cells and outputs that drive nothing have no wires, so a few drivers are left without parasitics.
report_parasitic_annotation > $dir/parasitics.txt
set file [open $dir/parasitics.txt]
set found [regexp {Found ([0-9]+) unannotated drivers} [read $file] -> bare]
close $file
if {!$found} {
  error "no count of unannotated drivers in $dir/parasitics.txt"
}
set nets [llength [get_nets *]]
set wired [expr {100.0 * ($nets - $bare) / $nets}]
append parasitics [format ", %d of %d nets' drivers without parasitics" $bare $nets]
if {$wired < $::env(POWER_MIN_PARASITICS)} {
  error "$bare of $nets nets' drivers have no parasitics, more than [expr {100 - $::env(POWER_MIN_PARASITICS)}]%"
}

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $dir/annotation.txt
report_activity_annotation -report_unannotated > $dir/unannotated.txt
set counts [dict create]
set file [open $dir/annotation.txt]
foreach line [split [read $file] \n] {
  if {[regexp {^(\S+)\s+([0-9]+)$} $line -> origin count]} {
    dict set counts $origin $count
  }
}
close $file
if {![dict exists $counts unannotated]} {
  error "no annotation counts in $dir/annotation.txt"
}
set pins [tcl::mathop::+ {*}[dict values $counts]]
set annotated [expr {[dict exists $counts saif] ? [dict get $counts saif] : 0}]
set coverage [expr {$pins > 0 ? 100.0 * $annotated / $pins : 0.0}]
set annotation [format "%d of %d pins annotated (%.1f%%)" $annotated $pins $coverage]
puts "activity: $annotation"
if {$coverage < $::env(POWER_MIN_ANNOTATED)} {
  error "the activity file annotates $annotated of $pins pins ([format %.1f $coverage]%),\
    less than $::env(POWER_MIN_ANNOTATED)% (the pins left are listed in $dir/unannotated.txt)"
}

# macro allowance
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    incr macros
  }
}
set allowance 0.0
set allowed 0
foreach {master milliwatts} $::env(POWER_MACRO_MW) {
  set count [llength [get_cells -quiet -filter "ref_name == $master" *]]
  set allowance [expr {$allowance + $count * $milliwatts}]
  incr allowed $count
}
if {$allowed != $macros} {
  error "$macros macros in the design, but an allowance for $allowed"
}

# power by group and kind
# design_power gives internal, switching, leakage and total in watts, for the design and then each group.
set values [sta::design_power [sta::cmd_scene]]
set power [dict create]
foreach group {design sequential combinational clock macro pad} {
  dict set power $group [lmap watts [lrange $values 0 3] {expr {1000.0 * $watts}}]
  set values [lrange $values 4 end]
}
lassign [dict get $power design] internal switching leakage logic
set total [expr {$logic + $allowance}]

set summary [format "power %s: %.2f mW at %s, clock %.2f, sequential %.2f, combinational %.2f, macro %.2f, macro allowance %.2f;\
  internal %.2f, switching %.2f, leakage %.2f; %s" $::env(POWER_STAGE) $total $corner \
  [lindex [dict get $power clock] 3] [lindex [dict get $power sequential] 3] [lindex [dict get $power combinational] 3] \
  [lindex [dict get $power macro] 3] $allowance $internal $switching $leakage $annotation]

set file [open $report w]
puts $file "Power of $::env(POWER_DB) at $corner"
puts $file "activity   $::env(POWER_SAIF), $annotation"
puts $file "parasitics $parasitics"
puts $file ""
puts $file [format "%-16s %10s %10s %10s %10s" group internal switching leakage "total (mW)"]
foreach group {clock sequential combinational macro pad} {
  puts $file [format "%-16s %10.3f %10.3f %10.3f %10.3f" $group {*}[dict get $power $group]]
}
puts $file [format "%-16s %10s %10s %10s %10.3f" "macro allowance" - - - $allowance]
puts $file [format "%-16s %10.3f %10.3f %10.3f %10.3f" total $internal $switching $leakage $total]
puts $file ""
puts $file "The allowance is $allowance mW for $macros macros, and the macro row holds only their Liberty power."
puts $file ""
puts $file $summary
close $file
report_power -digits 5 >> $report

puts "power estimated in [expr {[clock seconds] - $start}] s with $::env(FLOW_THREADS) threads"
puts $summary
