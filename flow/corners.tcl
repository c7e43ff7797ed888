# typical and fast corners
foreach lib [concat $::env(FLOW_TYPICAL_LIBS) $::env(FLOW_FAST_LIBS)] {
  if {$lib ni $::env(FLOW_SLOW_LIBS)} {
    read_liberty $lib
  }
}

# modes and scenes
# Both modes are timed together, so that repair also sees the shift mode,
# whose tester clock times the paths between clk and ring_clk. Each scene has
# a mode of its own, because the port delays count from the mean clock
# arrival at the scene's own corner, as sign-off takes it one corner at a
# time.
set corner_libs [dict create ss $::env(FLOW_SLOW_LIBS) tt $::env(FLOW_TYPICAL_LIBS) ff $::env(FLOW_FAST_LIBS)]
set mode_sdc [dict create func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
set scenes {}
dict for {mode sdc} $mode_sdc {
  dict for {corner libs} $corner_libs {
    set ::sdc_scene ${mode}_$corner
    read_sdc -mode ${mode}_$corner $sdc
    define_scene ${mode}_$corner -mode ${mode}_$corner -liberty $libs
    lappend scenes ${mode}_$corner
  }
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

# via resistances
# The platform's wire values give via3 and via4 about a tenth of the kit's
# resistance per cut, and extraction takes the database's figures. Sign-off
# extracts with the kit's own, so the flow takes them from the kit's nominal
# technology LEF before it extracts anything.
set lef [open $::env(KIT_TECH_LEF)]
set layer ""
set cut_resistances {}
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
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
set_scene func_ss

# scan enable
# scan_en is a constant in both modes, so the timer gives its tree no slew.
# Repairs lift its case analysis, as placement does, so that the tree stays
# within the limits, and the constraints are read again afterwards.
proc lift_scan_enable {} {
  foreach scene $::scenes {
    set_mode $scene
    unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  }
}

proc read_constraints {} {
  foreach scene $::scenes {
    set ::sdc_scene $scene
    read_sdc -mode $scene $::env([expr {[string match func_* $scene] ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])
  }
  set_scene func_ss
}

proc repair_electrical {} {
  lift_scan_enable
  repair_design
  read_constraints
}
