source flow/load.tcl

# wire estimates
# Signal estimates use met2 and met3, where most of the long band wires will
# route, rather than the resistive met1 of the platform's default.
source $::env(FLOW_RC_TCL)
set_wire_rc -signal -layers {met2 met3}
set_wire_rc -clock -layers {met3 met4}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

read_sdc $::env(FLOW_SDC)
run_hook place_timing

# padding
# A tie cell keeps one free site on each side whatever the global padding,
# because conb_1 beside some cells breaks the rule npc.2.
set_placement_padding -global -left $::env(PLACE_PADDING) -right $::env(PLACE_PADDING)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# spare islands, fixed before any placement
source flow/spares.tcl

# first placement, then the chains by location
global_placement -density $::env(PLACE_DENSITY)
if {$::env(READOUT_ROWS)} {
  source flow/readout_rows.tcl
}
source flow/stitch.tcl

# timing-driven placement
set options [list -timing_driven -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_ROUTABILITY)} {
  lappend options -routability_driven
}
global_placement {*}$options
write_stage global

# electrical repair and legalization
# scan_en is a constant in both modes, so the timer gives its tree no slew.
# The repair runs with its case analysis lifted and buffers it as the net
# that switches between shift and capture.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
detailed_placement
check_placement -verbose
if {$::env(READOUT_ROWS)} {
  foreach inst $entry_flops {
    if {[$inst getLocation] ne $entry_site($inst)} {
      error "readout entries: [$inst getName] left its site"
    }
    $inst setPlacementStatus PLACED
  }
}
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has unconnected shapes"
  }
}
write_stage place

# reports
set dir $::env(STAGE_DIR)
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
  -fields {slew cap input_pins fanout} -format full_clock_expanded -digits 3 > $dir/setup.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end -digits 3 > $dir/setup_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/electrical.rpt

# scan enable tree, with its case analysis lifted as for the repair
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/scan_enable.rpt
set level [list [[ord::get_db_block] findNet $::env(SCAN_ENABLE_PORT)]]
set levels 0
set buffers 0
set sinks 0
set fanout 0
set slew 0.0
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {__(clk|buf)?(buf|inv)_} [[$inst getMaster] getName]]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend next [$output getNet]
          }
        }
      } else {
        incr sinks
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
    }
    set fanout [expr {max($fanout, $loads)}]
  }
  if {[llength $next]} {
    incr levels
  }
  set level $next
}
set file [open $dir/scan_enable.rpt a]
puts $file [format "%s: %d sinks behind %d buffers in %d levels, fanout at most %d, slew at most %.3f ns" \
  $::env(SCAN_ENABLE_PORT) $sinks $buffers $levels $fanout $slew]
close $file
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]

run_hook place_reports $dir
