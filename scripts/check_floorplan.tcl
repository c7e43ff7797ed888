# targets of the specification's floorplan
set start_utilization 55.0
set start_aspect 3.5
set macro_channel 60.0
set edge_channel 40.0
# The tree, hold repair and timing repair add a few points after placement,
# and about 68% was the most that routed clean on met1 to met4.
set placed_utilization_max 65.0
set pin_layers {met2 met3}
set scan_chains 8
# The clk flops are shared out evenly, so their chains may differ by 1% of the
# longest, and by one flop at least.
set chain_balance_pct 1.0
set pin_sides {
  top    {pix_*}
  bottom {hist_*}
  left   {clk rst_n ring_clk ring_rst_n ring_in_* scan_*}
  right  {ring_out_*}
}

# locked limits
set limits_file signoff/tideway_hog.limits.toml
set routing_top ""
set supply_top ""
set goals {}
set table ""
set channel [open $limits_file]
while {[gets $channel line] >= 0} {
  set line [string trim [regsub {#.*$} $line ""]]
  if {[regexp {^\[\[?([a-z_.]+)\]\]?$} $line -> table]} {
    if {$table eq "goal"} {
      lappend goals {}
    }
    continue
  }
  if {![regexp {^([a-z_]+)\s*=\s*"?([^"]*)"?$} $line -> key value]} {
    continue
  }
  if {$table eq "routing" && $key eq "top_layer"} {
    set routing_top $value
  } elseif {$table eq "routing" && $key eq "top_supply_layer"} {
    set supply_top $value
  } elseif {$table eq "goal"} {
    set goal [lindex $goals end]
    dict set goal $key $value
    lset goals end $goal
  }
}
close $channel

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

# design
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]

# outline
set die_area [expr {$die_width * $die_height}]
set die_aspect [expr {$die_width / $die_height}]
foreach goal $goals {
  set figure [dict get $goal figure]
  if {$figure eq "die_area_um2"} {
    verdict outline:area [expr {$die_area <= [dict get $goal max]}] \
      [format "%.0f um2, at most %s" $die_area [dict get $goal max]]
  } elseif {$figure eq "die_aspect"} {
    verdict outline:aspect [expr {$die_aspect >= [dict get $goal min] && $die_aspect <= [dict get $goal max]}] \
      [format "%.3f, from %s to %s" $die_aspect [dict get $goal min] [dict get $goal max]]
  }
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$utilization >= $start_utilization && $utilization <= $placed_utilization_max}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), from %.0f%% to %.0f%%" \
    $utilization $cell_area $macro_area $core_area $start_utilization $placed_utilization_max]
set settings_ok [expr {[info exists ::env(CORE_UTILIZATION)] && $::env(CORE_UTILIZATION) == $start_utilization
  && [info exists ::env(CORE_ASPECT)] && $::env(CORE_ASPECT) == $start_aspect}]
verdict utilization:settings $settings_ok \
  "starting utilization [expr {[info exists ::env(CORE_UTILIZATION)] ? $::env(CORE_UTILIZATION) : {unset}}]%,\
 aspect [expr {[info exists ::env(CORE_ASPECT)] ? $::env(CORE_ASPECT) : {unset}}]"
verdict placed [expr {$unplaced == 0}] "$unplaced instances not placed"

# macro orientation and rows
set bad {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set north [expr {([$box yMin] + [$box yMax]) / 2 > ([$die yMin] + [$die yMax]) / 2}]
  if {[regexp {^u_slot_b[./]} $name]} {
    set expected R0
    set side 0
  } else {
    set expected MX
    set side 1
  }
  if {$orient ne $expected || $north != $side} {
    lappend bad "$name $orient"
  }
  if {[$box xMin] % [$tech getManufacturingGrid] || [$box yMin] % [$tech getManufacturingGrid]} {
    lappend bad "$name off the manufacturing grid"
  }
  if {![$inst isFixed]} {
    lappend bad "$name not fixed"
  }
}
verdict macros [expr {[llength $macros] == 12 && [llength $bad] == 0}] \
  "[llength $macros] macros, north row MX, south row R0, none turned[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# keep-outs
set bad {}
foreach first $macros {
  set a [$first getBBox]
  foreach edge [list [expr {[$a xMin] - [$core xMin]}] [expr {[$core xMax] - [$a xMax]}] \
      [expr {[$a yMin] - [$core yMin]}] [expr {[$core yMax] - [$a yMax]}]] {
    if {$edge >= 0 && $edge < $edge_channel * $dbu} {
      lappend bad [format "%s %.1f um from the core edge" [$first getName] [expr {$edge / $dbu}]]
    }
  }
  foreach second $macros {
    if {[string compare [$second getName] [$first getName]] <= 0} {
      continue
    }
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $macro_channel * $dbu} {
      lappend bad [format "%s and %s %.1f um apart" [$first getName] [$second getName] [expr {max($dx, $dy) / $dbu}]]
    }
  }
}
verdict keepouts:channels [expr {[llength $bad] == 0}] \
  "$macro_channel um between macros, $edge_channel um to the core edge[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

set halo [expr {[info exists ::env(MACRO_HALO)] ? $::env(MACRO_HALO) : 0}]
set zones {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend zones [list [expr {[$box xMin] - $halo * $dbu}] [expr {[$box yMin] - $halo * $dbu}] \
    [expr {[$box xMax] + $halo * $dbu}] [expr {[$box yMax] + $halo * $dbu}]]
}
set intruders 0
set example ""
foreach inst $cells {
  set cell [$inst getBBox]
  set x1 [$cell xMin]
  set y1 [$cell yMin]
  set x2 [$cell xMax]
  set y2 [$cell yMax]
  foreach zone $zones {
    lassign $zone zx1 zy1 zx2 zy2
    if {$x2 > $zx1 && $x1 < $zx2 && $y2 > $zy1 && $y1 < $zy2} {
      incr intruders
      set example [$inst getName]
    }
  }
}
verdict keepouts:halo [expr {$intruders == 0}] "$intruders cells within $halo um of a macro[expr {$intruders ? ", such as $example" : ""}]"

# pins
set line_span {}
set gap_span {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[regexp {^u_linebuf[./]u_lb0[./]} $name]} {
    lappend line_span [$box xMin]
  } elseif {[regexp {^u_linebuf[./]u_lb1[./]} $name]} {
    lappend line_span [$box xMax]
  } elseif {[regexp {^u_slot_b[./]u_bank2[./]} $name]} {
    lappend gap_span [$box xMax]
  } elseif {[regexp {^u_slot_b[./]u_bank3[./]} $name]} {
    lappend gap_span [$box xMin]
  }
}
set bad {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  set box [$bterm getBBox]
  set found ""
  if {[$box yMax] == [$die yMax]} {
    set found top
  } elseif {[$box yMin] == [$die yMin]} {
    set found bottom
  } elseif {[$box xMin] == [$die xMin]} {
    set found left
  } elseif {[$box xMax] == [$die xMax]} {
    set found right
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$found ne $expected} {
    lappend bad "$name on the $found edge, not $expected"
  } elseif {$expected eq "top" && [llength $line_span] == 2 && ($x < [lindex $line_span 0] || $x > [lindex $line_span 1])} {
    lappend bad "$name outside the line buffers"
  } elseif {$expected eq "bottom" && [llength $gap_span] == 2 && ($x < [lindex $gap_span 0] || $x > [lindex $gap_span 1])} {
    lappend bad "$name outside the middle gap"
  }
  foreach layer [lsort -unique $layers] {
    if {$layer ni $pin_layers} {
      lappend bad "$name on $layer"
    }
  }
}
verdict pins [expr {$count > 0 && [llength $bad] == 0}] \
  "$count ports on their sides and on [join $pin_layers {, }][expr {[llength $bad] ? ": [join [lrange $bad 0 9] {, }]" : ""}]"

# scan flops
# Spare flops stay out of the chains with their pins tied, which the spare
# report checks. A spare whose output a metal-only change has put on a net
# is logic from then on, and a spare flop so used belongs in a chain.
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set scan_enable [$block findNet scan_en]
set plain {}
set scan 0
set loose {}
foreach inst $cells {
  if {[unused_spare $inst]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__(s?e?df|dl[xr])} $master] && ![regexp {^sky130_fd_sc_hd__sdfxtp_} $master]} {
    lappend plain [$inst getName]
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__sdfxtp_} $master]} {
    continue
  }
  incr scan
  set net [[$inst findITerm SCE] getNet]
  set inversions 0
  # follow buffers and inverters back to the port
  while {$net ne "NULL" && $net ne $scan_enable} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(clk|buf)?(buf|inv)_} [[$driver getMaster] getName] -> prefix kind]} {
      set net NULL
      break
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$inversions % 2} {
    set net NULL
  }
  if {$net eq "NULL" || [[$inst findITerm SCD] getNet] eq "NULL"} {
    lappend loose [$inst getName]
  }
}
verdict scan:flops [expr {$scan > 0 && [llength $plain] == 0}] \
  "$scan scan flops, [llength $plain] other flops[expr {[llength $plain] ? ", such as [lindex $plain 0]" : ""}]"
verdict scan:pins [expr {$scan > 0 && [llength $loose] == 0}] \
  "SCE from scan_en and SCD connected on every scan flop[expr {[llength $loose] ? ": [llength $loose] not, such as [lindex $loose 0]" : ""}]"

# scan chains
# Every chain is traced back from its scan output through the SCD pin of each
# flop to a scan input, through buffers and inverters.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc source_of {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    set inst [$driver getInst]
    if {![regexp {__(clk|buf)?(buf|inv|dlygate4sd[12])_\d+$} [[$inst getMaster] getName] -> prefix kind]} {
      return [list pin $driver $inversions]
    }
    if {$kind eq "inv"} {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions]
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while 1 {
    lassign [source_of $net] kind where
    if {$kind eq "port"} {
      return $where
    }
    if {$kind ne "pin" || ![regexp {__sdlclkp_} [[[$where getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$where getInst] findITerm CLK] getNet]
  }
}

proc is_scan_flop {inst} {
  return [expr {[regexp {^sky130_fd_sc_hd__sdfxtp_} [[$inst getMaster] getName]] && ![unused_spare $inst]}]
}

set chain_clocks [expr {[info exists ::env(SCAN_CHAIN_CLOCKS)] ? $::env(SCAN_CHAIN_CLOCKS) : {}}]
set reset_pins {}
if {[info exists ::env(SCAN_RESETS)]} {
  foreach entry $::env(SCAN_RESETS) {
    lappend reset_pins [lindex [split $entry =] 0]
  }
}
set scan_in_port [expr {[info exists ::env(SCAN_IN_PORT)] ? $::env(SCAN_IN_PORT) : "scan_in"}]
set scan_out_port [expr {[info exists ::env(SCAN_OUT_PORT)] ? $::env(SCAN_OUT_PORT) : "scan_out"}]

# clocks and synchronizer first stages
# A first stage takes D from a flop of the other clock or from a reset pin.
set clock_by_flop {}
foreach inst $cells {
  if {[is_scan_flop $inst]} {
    dict set clock_by_flop [$inst getName] [clock_of $inst]
  }
}
set first_stages {}
foreach inst $cells {
  if {![is_scan_flop $inst]} {
    continue
  }
  lassign [source_of [[$inst findITerm D] getNet]] kind where
  if {$kind eq "port" && $where in $reset_pins} {
    lappend first_stages [$inst getName]
  } elseif {$kind eq "pin" && [[$where getMTerm] getName] eq "Q" && [is_scan_flop [$where getInst]]
      && [dict get $clock_by_flop [[$where getInst] getName]] ne [dict get $clock_by_flop [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# chains
set bad {}
set chains {}
set on_chain {}
if {[llength $chain_clocks] != $scan_chains} {
  lappend bad "SCAN_CHAIN_CLOCKS names [llength $chain_clocks] chains"
}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set scan_in "$scan_in_port\[$index\]"
  set scan_out "$scan_out_port\[$index\]"
  set out [$block findBTerm $scan_out]
  if {$out eq "NULL" || [$block findBTerm $scan_in] eq "NULL"} {
    lappend bad "no port $scan_in or $scan_out"
    continue
  }
  set flops {}
  set inverted 0
  lassign [source_of [$out getNet]] kind where inversions
  while 1 {
    incr inverted $inversions
    if {$kind eq "port"} {
      if {$where ne $scan_in} {
        lappend bad "$scan_out traces back to $where"
      }
      break
    }
    if {$kind ne "pin" || [[$where getMTerm] getName] ne "Q" || ![is_scan_flop [$where getInst]]} {
      lappend bad "$scan_out traces back to [expr {$kind eq "pin" ? [[$where getInst] getName] : "nothing"}]"
      break
    }
    set flop [$where getInst]
    if {[dict exists $on_chain [$flop getName]]} {
      lappend bad "$scan_out meets [$flop getName] a second time"
      break
    }
    dict set on_chain [$flop getName] $index
    lappend flops $flop
    lassign [source_of [[$flop findITerm SCD] getNet]] kind where inversions
  }
  if {$inverted % 2} {
    lappend bad "chain $index inverts"
  }
  dict set chains $index [lreverse $flops]
}
set loose [expr {[dict size $clock_by_flop] - [dict size $on_chain]}]
if {$loose > 0} {
  lappend bad "$loose scan flops on no chain"
}
verdict scan:chains [expr {[dict size $chains] == $scan_chains && [llength $bad] == 0}] \
  "[dict size $chains] chains from $scan_in_port\[i\] to $scan_out_port\[i\] hold [dict size $on_chain]\
 of [dict size $clock_by_flop] scan flops[expr {[llength $bad] ? ": [join [lrange $bad 0 9] {, }]" : ""}]"

# one clock in each chain
set bad {}
dict for {index flops} $chains {
  set clocks [lsort -unique [lmap flop $flops {dict get $clock_by_flop [$flop getName]}]]
  if {[llength $clocks] > 1} {
    lappend bad "chain $index mixes [join $clocks {, }]"
  } elseif {[llength $clocks] == 1 && $clocks ne [lindex $chain_clocks $index]} {
    lappend bad "chain $index is clocked by $clocks, not [lindex $chain_clocks $index]"
  }
}
verdict scan:clocks [expr {[dict size $chains] > 0 && [llength $bad] == 0}] \
  "each chain on its own clock ([join $chain_clocks { }])[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# balance
set bad {}
set spans {}
foreach clock [lsort -unique $chain_clocks] {
  set lengths {}
  dict for {index flops} $chains {
    if {[lindex $chain_clocks $index] eq $clock} {
      lappend lengths [llength $flops]
    }
  }
  if {[llength $lengths] < 2} {
    continue
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set allowed [expr {max(1, int($longest * $chain_balance_pct / 100.0))}]
  lappend spans "$clock $shortest to $longest"
  if {$longest - $shortest > $allowed} {
    lappend bad "$clock chains of $shortest to $longest flops, more than $allowed apart"
  }
}
verdict scan:balance [expr {[llength $spans] > 0 && [llength $bad] == 0}] \
  "[join $spans {, }] flops, within $chain_balance_pct% of the longest[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# chain ends
set bad {}
dict for {index flops} $chains {
  if {[llength $flops] && [[lindex $flops end] getName] in $first_stages} {
    lappend bad "chain $index ends on [[lindex $flops end] getName]"
  }
}
verdict scan:synchronizers [expr {[dict size $chains] > 0 && [llength $bad] == 0}] \
  "[llength $first_stages] synchronizer first stages, none at a chain end[expr {[llength $bad] ? ": [join $bad {, }]" : ""}]"

# routing layers
set top_level [[$tech findLayer $routing_top] getRoutingLevel]
set bad {}
foreach variable {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![info exists ::env($variable)] || ![regexp {^(\w+)-(\w+)$} $::env($variable) -> low high]
      || [$tech findLayer $high] eq "NULL" || [[$tech findLayer $high] getRoutingLevel] > $top_level} {
    lappend bad "$variable is [expr {[info exists ::env($variable)] ? $::env($variable) : {unset}}]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend bad "[$net getName] on [$layer getName]"
        break
      }
    }
  }
}
set channel [open $::env(CHECK_DEF)]
set section ""
set above {}
for {set level [expr {$top_level + 1}]} {[$tech findRoutingLayer $level] ne "NULL"} {incr level} {
  lappend above [[$tech findRoutingLayer $level] getName]
}
while {[gets $channel line] >= 0} {
  if {[regexp {^(SPECIALNETS|NETS|PINS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (SPECIALNETS|NETS|PINS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "NETS"} {
    foreach layer $above {
      if {[string first " $layer " $line] >= 0} {
        lappend bad "a signal wire on $layer: [string trim $line]"
      }
    }
  }
}
close $channel
verdict layers [expr {[llength $bad] == 0}] \
  "signals up to $routing_top, only supplies on $supply_top[expr {[llength $bad] ? ": [join [lrange $bad 0 4] {, }]" : ""}]"

puts "floorplan check: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
