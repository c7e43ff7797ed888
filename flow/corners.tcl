# typical and fast corners
foreach lib [concat $::env(FLOW_TYPICAL_LIBS) $::env(FLOW_FAST_LIBS)] {
  if {$lib ni $::env(FLOW_SLOW_LIBS)} {
    read_liberty $lib
  }
}

# clock arrival cache
# The constraints ask the sign-off helper for the mean clock arrival once for
# each clock in each of the six modes, and each answer times every register
# clock pin at every scene, which took a minute a reading. The arrivals don't
# change while the constraints are read, so read_constraints propagates the
# clocks of every mode first and keeps the helper's register arrivals from
# its first answer to its last. The helper is defined again each time a mode
# reads the constraints, so it is wrapped again after each source.
set ::arrival_caching 0
set ::arrival_cache {}
proc cache_clock_arrivals {args} {
  if {[info commands ::clock_arrival::sinks] eq "" || [string match *arrival_cache* [info body ::clock_arrival::sinks]]} {
    return
  }
  catch {rename ::clock_arrival::sinks_uncached {}}
  rename ::clock_arrival::sinks ::clock_arrival::sinks_uncached
  proc ::clock_arrival::sinks {clock} {
    if {!$::arrival_caching} {
      return [::clock_arrival::sinks_uncached $clock]
    }
    if {![dict exists $::arrival_cache $clock]} {
      dict set ::arrival_cache $clock [::clock_arrival::sinks_uncached $clock]
    }
    return [dict get $::arrival_cache $clock]
  }
}
trace add execution source leave cache_clock_arrivals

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
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach scene $::scenes {
      set_mode $scene
      set_propagated_clock [all_clocks]
    }
  }
  set ::arrival_cache {}
  set ::arrival_caching 1
  foreach scene $::scenes {
    set ::sdc_scene $scene
    read_sdc -mode $scene $::env([expr {[string match func_* $scene] ? "FLOW_SDC" : "FLOW_SHIFT_SDC"}])
  }
  set ::arrival_caching 0
  set_scene func_ss
}

proc repair_electrical {} {
  lift_scan_enable
  repair_design
  read_constraints
}

# extracted parasitics
# Each corner is extracted by OpenROAD from a DEF of the layout, as sign-off
# extracts it, with the kit's rules of that corner: max for the slow scenes,
# nominal for the typical and min for the fast ones. On the layout of run r10
# the router's own extraction gave 6% more wire capacitance than sign-off's
# at the max rules, 21% more on the median net. The constraints are read
# again on the new parasitics, because the port delays hold the mean clock
# arrival as a figure.
proc extract_scenes {dir} {
  global slow_scenes typical_scenes fast_scenes
  write_def $dir/extract.def
  set jobs {}
  foreach {rules spef} [list $::env(RC_RULES_MAX) max $::env(RC_RULES_NOM) nom $::env(RC_RULES_MIN) min] {
    append jobs "EXTRACT_DEF=$dir/extract.def EXTRACT_RULES=$rules EXTRACT_SPEF=$dir/$spef.spef " \
      "openroad -exit -no_init flow/extract.tcl > $dir/extract_$spef.log 2>&1 & pids+=(\$!); "
  }
  exec bash -c "pids=(); $jobs status=0; for pid in \${pids\[@\]}; do wait \$pid || status=1; done; exit \$status"
  file delete $dir/extract.def
  foreach {spef scene_list} [list max $slow_scenes nom $typical_scenes min $fast_scenes] {
    foreach scene $scene_list {
      read_spef -corner $scene $dir/$spef.spef
    }
  }
  read_constraints
}

# clock arrival at the registers
# The constraints' last reading holds the arrival of every register of each
# clock in each scene, midway between early and late, so the mean and the
# spread of clk's registers come without timing them again.
proc clock_arrival_summary {channel} {
  if {![dict exists $::arrival_cache clk]} {
    error "no clock arrivals from the constraints' last reading"
  }
  dict for {scene pins} [dict get $::arrival_cache clk] {
    set times [lsort -real [dict values $pins]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%-9s clk arrival mean %.3f ns, registers %.3f to %.3f ns, spread %.3f ns" $scene \
      $mean [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
}

# clk's rising arrival at a pin in scene func_ss, midway between early and
# late, read as the constraints' helper reads the registers' arrivals
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  with_output_to_variable text [list report_arrival -scene func_ss -digits 6 $pin]
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# the SRAM clock pin that a macro port gate drives, or NULL
proc macro_pin {gate} {
  set output [$gate findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return NULL
}
