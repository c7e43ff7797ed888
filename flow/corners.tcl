# typical and fast corners
foreach lib [concat $::env(FLOW_TYPICAL_LIBS) $::env(FLOW_FAST_LIBS)] {
  if {$lib ni $::env(FLOW_SLOW_LIBS)} {
    read_liberty $lib
  }
}

# modes and scenes
# Both modes are timed together, so that repair also sees the shift mode,
# whose tester clock times the paths between clk and ring_clk.
read_sdc -mode func $::env(FLOW_SDC)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC)

set scenes {}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty $::env(FLOW_SLOW_LIBS)
  define_scene ${mode}_tt -mode $mode -liberty $::env(FLOW_TYPICAL_LIBS)
  define_scene ${mode}_ff -mode $mode -liberty $::env(FLOW_FAST_LIBS)
  lappend scenes ${mode}_ss ${mode}_tt ${mode}_ff
}
set slow_scenes {func_ss shift_ss}
set typical_scenes {func_tt shift_tt}
set fast_scenes {func_ff shift_ff}

# wire estimates by corner
# The platform's layer values are nominal. Against the kit's nominal
# extraction rules, its max rules give the wires about 1.34 times the
# resistance and 1.08 times the capacitance, and its min rules 0.75 and 0.91,
# so the slow scenes take the first pair, the typical scenes the platform's
# values and the fast scenes the second pair.
source $::env(FLOW_RC_TCL)
set layer_values {}
set rc_file [open $::env(FLOW_RC_TCL)]
foreach line [split [read $rc_file] \n] {
  if {[regexp {set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer cap res]} {
    lappend layer_values $layer $cap $res
  }
}
close $rc_file
if {[llength $layer_values] == 0} {
  error "no layer values in $::env(FLOW_RC_TCL)"
}

proc scale_wires {scene res_scale cap_scale} {
  global layer_values
  foreach {layer cap res} $layer_values {
    set_layer_rc -corner $scene -layer $layer -capacitance [expr {$cap * $cap_scale}] -resistance [expr {$res * $res_scale}]
  }
  set_wire_rc -corner $scene -signal -layers $::env(SIGNAL_ESTIMATE_LAYERS)
  set_wire_rc -corner $scene -clock -layers $::env(CLOCK_ESTIMATE_LAYERS)
}

foreach scene $slow_scenes {
  scale_wires $scene {*}$::env(RC_SCALE_MAX)
}
foreach scene $typical_scenes {
  scale_wires $scene 1.0 1.0
}
foreach scene $fast_scenes {
  scale_wires $scene {*}$::env(RC_SCALE_MIN)
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_scene func_ss

# scan enable
# scan_en is a constant in both modes, so the timer gives its tree no slew.
# Repairs lift its case analysis, as placement does, so that the tree stays
# within the limits, and the constraints are read again afterwards.
proc lift_scan_enable {} {
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  }
}

proc read_constraints {} {
  read_sdc -mode func $::env(FLOW_SDC)
  read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
  set_scene func_ss
}

proc repair_electrical {} {
  lift_scan_enable
  repair_design
  read_constraints
}
