source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)
set ::clock_tree_built 1
set changes [open $dir/changes.txt w]

proc log {text} {
  puts $::changes $text
  flush $::changes
  puts "eco2: $text"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc microns {value} {
  format %.1f [expr {$value / double($::dbu)}]
}

proc mean_point {points} {
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
}

proc master_of {inst} {
  regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} name
  return $name
}

# base layers
# Every instance's master, place and orientation before the change, so that
# the stage can show at its end that only metal changed.
proc base_layers {} {
  set rows {}
  foreach inst [$::block getInsts] {
    lappend rows [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort -index 0 $rows
}
set base_before [base_layers]

# registers by their RTL names, as synthesis wrote them with a suffix
proc register {name} {
  set found {}
  foreach inst [$::block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    if {[string match "$name\$*" $plain]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one register $name, found [llength $found]"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName] has no net on $pin"
  }
  $iterm getNet
}

proc driver {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getInst
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

set ::repeater {^(buf|clkbuf|dlygate4sd[12]|dlymetal6s[246]s)_[0-9]+$}
set ::inverter {^(inv|clkinv|bufinv)_[0-9]+$}

# a net and every net below it through repeaters, each with its polarity
proc repeater_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $inst]
    if {[regexp $::repeater $master]} {
      set flip 0
    } elseif {[regexp $::inverter $master]} {
      set flip 1
    } else {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[repeater_nets [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# back from a net through repeaters and inverters to the logic that drives it
proc logic_source {net} {
  set inverted 0
  while {1} {
    set inst [driver $net]
    if {$inst eq "NULL"} {
      return [list $net $inverted]
    }
    set master [master_of $inst]
    if {[regexp $::inverter $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp $::repeater $master]} {
      return [list $net $inverted]
    }
    set net [pin_net $inst A]
  }
}

# the nets of a register's combinational fan-in, down to registers and ports
proc cone_nets {net depth} {
  set nets [list $net]
  set inst [driver $net]
  if {$depth == 0 || $inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return $nets
  }
  foreach {pin input} [input_nets $inst] {
    lappend nets {*}[cone_nets $input [expr {$depth - 1}]]
  }
  lsort -unique $nets
}

# the net of a repeater tree whose pins come closest to a point, with the polarity asked for
proc nearest_tap {tree point polarity} {
  set best {}
  set best_distance inf
  foreach entry $tree {
    lassign $entry net inverted
    if {$inverted != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $net
      }
    }
  }
  if {$best eq ""} {
    error "no tap of polarity $polarity"
  }
  list $best $best_distance
}

# ring node
set ring_tree [repeater_nets [[$block findBTerm ring_clk] getNet]]
set leaves {}
set ring_registers {}
foreach entry $ring_tree {
  set net [lindex $entry 0]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ring_registers [$iterm getInst]
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
}
set anchor [mean_point [lmap inst $ring_registers {center $inst}]]
log "ring node: [llength $ring_registers] ring_clk registers on [llength $leaves] leaves, centre [lmap value $anchor {microns $value}] um"

set enable [register u_ring.control_enable]
set reset_register [register u_rst_ring.rst]
set reset_tree [repeater_nets [pin_net $reset_register Q]]
set reset_nets [lmap entry $reset_tree {lindex $entry 0}]

# ring_clk paths before the change
# The endpoints that the change reaches are timed on release 1.5's own
# extraction, so that the stage can report them before and after.
proc sta_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  sta::db_to_sta_pin $iterm
}

proc worst_paths {label ends} {
  foreach scene {func_ss func_tt func_ff shift_ss shift_ff} {
    set line [format "%-11s %-9s" $label $scene]
    foreach {kind delay} {setup max hold min} {
      set worst inf
      set end ""
      set to [expr {[llength $ends] ? [list -to $ends] : {}}]
      foreach path [find_timing_paths {*}$to -path_delay $delay -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
        if {[get_property $path slack] < $worst} {
          set worst [get_property $path slack]
          set end [get_full_name [get_property $path endpoint]]
        }
      }
      append line [format "  %s %7.3f ns at %-45s" $kind $worst $end]
    }
    puts $::timing $line
  }
}

foreach {spef scene_list} [list max $slow_scenes nom $typical_scenes min $fast_scenes] {
  foreach scene $scene_list {
    read_spef -corner $scene $::env(ECO_BASE_SPEF_DIR)/$spef.spef
  }
}
read_constraints
set timing [open $dir/ring_paths.txt w]

# taps
# Each net that the change reads is found from a register of the RTL by the
# logic around it, and the stage stops where that logic has another form.

# control write, active low: the select of the hold mux in front of Enable
set enable_next [driver [pin_net $enable D]]
if {[master_of $enable_next] ne "nor2_1" && ![string match nor2_* [master_of $enable_next]]} {
  error "Enable's D comes from [master_of $enable_next], not from a nor2 with the ring reset"
}
set hold ""
foreach {pin net} [input_nets $enable_next] {
  if {$net ni $reset_nets} {
    set hold [driver $net]
  }
}
if {$hold eq "NULL" || $hold eq "" || ![string match mux2i_* [master_of $hold]] \
  || [pin_net $hold A1] ne [pin_net $enable Q]} {
  error "Enable's hold is not a mux2i that selects its Q on A1"
}
set write_n [pin_net $hold S]
log "tap control write, active low: [$write_n getName], the select of [$hold getName] ([master_of $hold])"

# address 1: the literals that the control write's decode shares with Enable's read
set write_decode [driver $write_n]
set write_inputs [dict values [input_nets $write_decode]]
set address1 {}
foreach iterm [[pin_net $enable Q] getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || $inst eq $hold || [[$inst getMaster] isSequential]} {
    continue
  }
  set inputs [dict values [input_nets $inst]]
  set shared [lmap net $write_inputs {expr {$net in $inputs ? $net : [continue]}}]
  if {[llength $shared] > [llength $address1]} {
    set address1 $shared
    set enable_read $inst
  }
}
if {[llength $address1] != 3} {
  error "the control decode shares [llength $address1] literals with Enable's read, not 3"
}
log "tap address 1 decode: [join [lmap net $address1 {$net getName}] {, }], shared by [$write_decode getName] ([master_of $write_decode]) and [$enable_read getName] ([master_of $enable_read])"
set write_qualifier [lmap net $write_inputs {expr {$net in $address1 ? [continue] : $net}}]
if {[llength $write_qualifier] != 1} {
  error "the control decode has [llength $write_qualifier] inputs besides the address, not 1"
}
set write_qualifier [lindex $write_qualifier 0]
log "tap write qualifier: [$write_qualifier getName] ([master_of [driver $write_qualifier]])"

# A tap whose driver has drive 1 can't take a new wire to an island 100 um
# away within the slew limit (0.92 ns at ss on a nor2_1). Such a literal is
# replaced by its driver's inputs: a nor's inputs inverted, or a nand's
# input that the other literals don't already hold, inverted. Each literal
# is a net and whether the decode needs it inverted.
proc drive_of {inst} {
  if {![regexp {_([0-9]+)$} [master_of $inst] -> drive]} {
    error "no drive in [master_of $inst]"
  }
  return $drive
}

set strong {}
foreach net $address1 {
  set gate [driver $net]
  if {[drive_of $gate] > 1} {
    lappend strong [list $net 0]
    continue
  }
  set inputs [dict values [input_nets $gate]]
  if {[string match nor* [master_of $gate]]} {
    foreach input $inputs {
      lappend strong [list $input 1]
    }
  } elseif {[string match nand* [master_of $gate]]} {
    set rest [lmap input $inputs {expr {$input in $address1 ? [continue] : $input}}]
    if {[llength $rest] != 1} {
      error "[$gate getName] ([master_of $gate]) adds [llength $rest] inputs to the address decode, not 1"
    }
    lappend strong [list [lindex $rest 0] 1]
  } else {
    error "the address literal [$net getName] comes from [master_of $gate] of drive 1"
  }
}
if {[llength $strong] ni {3 4}} {
  error "the address decode has [llength $strong] literals, not 3 or 4"
}

# geometry load, active low
# Every geometry register holds on (load_n and not reset) and loads on (not
# load_n and not reset), both formed by gates from one net.
set width0 [register {u_ring.geometry_width\[0\]}]
set load_n ""
foreach {pin net} [input_nets [driver [pin_net $width0 D]]] {
  lassign [logic_source $net] source inverted
  set gate [driver $source]
  if {$gate eq "NULL" || ![string match nand2_* [master_of $gate]]} {
    continue
  }
  set inputs [dict values [input_nets $gate]]
  set others [lmap input $inputs {expr {$input in $reset_nets ? [continue] : $input}}]
  if {[llength $others] == 1 && [llength $inputs] == 2} {
    set load_n [lindex $others 0]
  }
}
if {$load_n eq ""} {
  error "no geometry load net in front of [$width0 getName]"
}
set geometry_registers {}
foreach field {width height} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend geometry_registers [register "u_ring.geometry_$field\\\[$bit\\\]"]
  }
}
set error0 [register {u_ring.error_sticky\[0\]}]
foreach inst [concat $geometry_registers [list $error0]] {
  if {$load_n ni [cone_nets [pin_net $inst D] 6]} {
    error "the geometry load [$load_n getName] does not reach [$inst getName]"
  }
}
log "tap geometry load, active low: [$load_n getName] ([master_of [driver $load_n]]), which reaches the 16 geometry registers and the geometry error"

# response registers
proc response {bit} {
  register "u_ring.ring_out_data\\\[$bit\\\]"
}

# identity read: the net that reaches the response bits where revision 1's
# identity reads 1 in its code and revision fields (bits 14, 11 and 4) and
# none of the bits where it reads 0 (0x4814)
set identity 0x4814
set ones {}
set zeros {}
for {set bit 0} {$bit < 16} {incr bit} {
  set cone [cone_nets [pin_net [response $bit] D] 5]
  if {$bit in {4 11 14}} {
    lappend ones $cone
  } elseif {!(($identity >> $bit) & 1)} {
    lappend zeros {*}$cone
  }
}
set common [lindex $ones 0]
foreach cone [lrange $ones 1 end] {
  set common [lmap net $common {expr {$net in $cone ? $net : [continue]}}]
}
set roots [lmap net $common {expr {$net in $zeros ? [continue] : $net}}]
if {[llength $roots] != 1} {
  error "expected one identity read net, found [llength $roots]: [lmap net $roots {$net getName}]"
}
set read0 [lindex $roots 0]
log "tap identity read: [$read0 getName] ([master_of [driver $read0]]), in the response bits 14, 11 and 4 alone"

# scratch bit 1's read term, into which control bit 1's read is ORed
set scratch1 [register {u_ring.scratch\[1\]}]
set response1_cone [cone_nets [pin_net [response 1] D] 5]
set scratch_term ""
foreach iterm [[pin_net $scratch1 Q] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] in $response1_cone} {
        set scratch_term [$output getNet]
      }
    }
  }
}
if {$scratch_term eq ""} {
  error "scratch bit 1 has no read term in response bit 1"
}
set term_gate [driver $scratch_term]
if {![string match a22o_* [master_of $term_gate]]} {
  error "scratch bit 1's read term comes from [master_of $term_gate], not an a22o"
}
log "tap read term of response bit 1: [$scratch_term getName] ([master_of $term_gate] [$term_gate getName])"

set reached {}
foreach inst [concat $geometry_registers [list $error0 [response 1] [response 4] [response 5]]] {
  lappend reached [sta_pin $inst D]
}
worst_paths before $reached

# Every ring_clk register and every end of the design are timed too, since a
# tap's load and the lock register's leaf see longer wires.
proc register_ends {registers} {
  set ends {}
  foreach inst $registers {
    foreach pin {D SCD SCE} {
      if {[$inst findITerm $pin] ne "NULL"} {
        lappend ends [sta_pin $inst $pin]
      }
    }
  }
  return $ends
}
worst_paths ring_before [register_ends $ring_registers]
worst_paths all_before {}

# spares
# The spare of each type nearest to the pins that it will join, among the
# islands' unused cells. An unused spare has no net on its output.
proc spare_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set ::used {}
proc take_spare {type point} {
  set best ""
  set best_distance inf
  foreach inst [$::block getInsts] {
    if {![regexp "^spare_.*_${type}_\[0-9\]+$" [$inst getName]] || $inst in $::used} {
      continue
    }
    if {[[spare_output $inst] getNet] ne "NULL"} {
      continue
    }
    set d [distance [center $inst] $point]
    if {$d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "no unused spare $type"
  }
  lappend ::used $best
  dict set ::kept $best [$best isDoNotTouch]
  $best setDoNotTouch 0
  return $best
}

proc tie_net {inst} {
  set net [pin_net $inst [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getMTerm] getName]]
  if {![string match spare_*_lo [$net getName]]} {
    error "[$inst getName]'s inputs are not on a tie net"
  }
  return $net
}

set changed_nets {}
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::changed_nets $old
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco2_net_$name]
  if {$net eq "NULL"} {
    error "can't create net $name"
  }
  return $net
}

proc points_of {nets} {
  set points {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lappend points [center [$iterm getInst]]
    }
  }
  return $points
}

# address 1 decode
# The flit bits come 3 mm from the west edge through chains of inverters,
# and only the last segment of each reaches the ring node, so an inverted
# literal is made by a spare inverter on that segment. Where the inverters
# run out, the last inverted literal masks the AND through a mux2 whose A1
# stays on the island's tie net.
foreach literal $strong {
  lassign $literal net inverted
  if {[drive_of [driver $net]] < 2} {
    error "the address literal [$net getName] comes from [master_of [driver $net]] of drive 1"
  }
}
set island_point [mean_point [points_of [concat $address1 [list $write_n]]]]
set decode_gate [take_spare and3 $island_point]
set decode_point [center $decode_gate]

set positive {}
set masked {}
set inverters 0
foreach literal [lsort -index 1 -integer $strong] {
  lassign $literal net inverted
  if {!$inverted} {
    lappend positive $net
  } elseif {$inverters < 2} {
    set literal_inverter [take_spare inv $decode_point]
    set inverted_net [new_net address_literal_$inverters]
    join_pin $literal_inverter A $net
    join_pin $literal_inverter Y $inverted_net
    lappend positive $inverted_net
    incr inverters
  } elseif {$masked eq ""} {
    set masked $net
  } else {
    error "the address decode needs more than two spare inverters and one mask"
  }
}
if {[llength $positive] != 3} {
  error "the address decode has [llength $positive] true literals for the and3, not 3"
}
set address1_net [new_net address1]
set decode_cells [list $decode_gate]
if {$masked eq ""} {
  set decode_output $address1_net
} else {
  set decode_output [new_net address_unmasked]
  set mask_gate [take_spare mux2 $decode_point]
  join_pin $mask_gate A0 $decode_output
  join_pin $mask_gate S $masked
  join_pin $mask_gate X $address1_net
  lappend decode_cells $mask_gate
}
foreach pin {A B C} net $positive {
  join_pin $decode_gate $pin $net
}
join_pin $decode_gate X $decode_output
# each literal's source, a port or a gate, through the repeaters and inverters in front of it
proc source_name {net} {
  lassign [logic_source $net] source inverted
  set ports [$source getBTerms]
  if {[llength $ports]} {
    set name "port [[lindex $ports 0] getName]"
  } else {
    set name "[$source getName] ([master_of [driver $source]])"
  }
  expr {$inverted ? "not $name" : $name}
}
foreach literal $strong {
  lassign $literal net inverted
  log "address literal [expr {$inverted ? "not " : ""}][$net getName]: the net is [source_name $net]"
}
set literal_names [lmap literal $strong {expr {[lindex $literal 1] ? "not [[lindex $literal 0] getName]" : [[lindex $literal 0] getName]}}]
log "address 1: [join [lmap inst $::used {$inst getName}] {, }] from [join $literal_names {, }]"

# lock register
# lock_next = not reset and (lock or (address 1 and write and data bit 1)).
# An and2 and an a21o give the set and the hold, and an o21a whose A2 stays
# on the island's tie net adds the reset.
set lock_flop [take_spare flop $decode_point]
set lock_point [center $lock_flop]
set data1 [lindex [nearest_tap [repeater_nets [[$block findBTerm {ring_in_data[1]}] getNet]] $lock_point 0] 0]
set reset_n [lindex [nearest_tap $reset_tree $lock_point 1] 0]
foreach net [list $data1 $reset_n $write_qualifier] {
  if {[drive_of [driver $net]] < 2} {
    error "the tap [$net getName] comes from [master_of [driver $net]] of drive 1"
  }
}
log "tap data bit 1: [$data1 getName] ([master_of [driver $data1]]), which is [source_name $data1]; ring reset, inverted: [$reset_n getName] ([master_of [driver $reset_n]])"
log "tap write qualifier [$write_qualifier getName] is [source_name $write_qualifier]"

set lock [new_net lock]
set write_data1 [new_net write_data1]
set lock_held [new_net lock_held]
set lock_next [new_net lock_next]

set write_gate [take_spare and2 $decode_point]
join_pin $write_gate A $write_qualifier
join_pin $write_gate B $data1
join_pin $write_gate X $write_data1

set set_gate [take_spare a21o $lock_point]
join_pin $set_gate A1 $address1_net
join_pin $set_gate A2 $write_data1
join_pin $set_gate B1 $lock
join_pin $set_gate X $lock_held

set reset_gate [take_spare o21a $lock_point]
join_pin $reset_gate A1 $lock_held
join_pin $reset_gate B1 $reset_n
join_pin $reset_gate X $lock_next

join_pin $lock_flop D $lock_next
join_pin $lock_flop Q $lock
set pairs [open $dir/registers.txt w]
puts $pairs "[$lock_flop getName] u_ring.control_lock"
close $pairs
log "lock register [$lock_flop getName]: and2 [$write_gate getName], a21o [$set_gate getName], o21a [$reset_gate getName]"

# geometry load gated by the lock, which also sets the geometry error
# through the hold term, since a locked write then counts as refused
set load_loads {}
foreach iterm [$load_n getITerms] {
  if {[$iterm isInputSignal]} {
    lappend load_loads $iterm
  }
}
set load_gate [take_spare or2 [mean_point [points_of [list $load_n]]]]
set load_locked [new_net load_locked]
foreach iterm $load_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $load_locked
}
join_pin $load_gate A $load_n
join_pin $load_gate B $lock
join_pin $load_gate X $load_locked
log "geometry load: or2 [$load_gate getName] gates [$load_n getName] with the lock for [llength $load_loads] pins"

# control read of bit 1
set term_loads {}
foreach iterm [$scratch_term getITerms] {
  if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
    lappend term_loads $iterm
  }
}
set read_gate [take_spare a21o [mean_point [points_of [list $scratch_term]]]]
set read1 [new_net read1]
foreach iterm $term_loads {
  join_pin [$iterm getInst] [[$iterm getMTerm] getName] $read1
}
join_pin $read_gate A1 $address1_net
join_pin $read_gate A2 $lock
join_pin $read_gate B1 $scratch_term
join_pin $read_gate X $read1
log "control read: a21o [$read_gate getName] adds address 1 and the lock to [$scratch_term getName]"

# revision 2
# Identity bit 4 loses the identity read, whose OR input is tied low
# instead, and bit 5 gains it through an or2.
set bit4_pin ""
set bit4_cone [cone_nets [pin_net [response 4] D] 4]
foreach iterm [$read0 getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[lindex [lmap output [$inst getITerms] {expr {[$output isOutputSignal] ? $output : [continue]}}] 0] getNet] in $bit4_cone} {
    set bit4_pin $iterm
  }
}
if {$bit4_pin eq "" || ![regexp {^a21oi?_} [master_of [$bit4_pin getInst]]] || [[$bit4_pin getMTerm] getName] ne "B1"} {
  error "the identity read does not enter response bit 4 on the OR input of an a21o or a21oi"
}
set bit4_gate [$bit4_pin getInst]
set nearest_island ""
set nearest_distance inf
foreach inst [$block getInsts] {
  if {[regexp {^spare_.*_tie_[0-9]+$} [$inst getName]]} {
    set d [distance [center $inst] [center $bit4_gate]]
    if {$d < $nearest_distance} {
      set nearest_distance $d
      set nearest_island $inst
    }
  }
}
set tie_low [pin_net $nearest_island LO]
join_pin $bit4_gate B1 $tie_low
log "revision: [$bit4_gate getName] B1 from [$read0 getName] to [$tie_low getName], [microns $nearest_distance] um away"

set response5 [response 5]
set bit5_old [pin_net $response5 D]
set bit5_gate [take_spare or2 [mean_point [points_of [list $bit5_old $read0]]]]
set bit5_next [new_net revision_bit5]
join_pin $response5 D $bit5_next
join_pin $bit5_gate A $bit5_old
join_pin $bit5_gate B $read0
join_pin $bit5_gate X $bit5_next
log "revision: or2 [$bit5_gate getName] adds [$read0 getName] to response bit 5"

# clock
# The lock register takes the ring_clk leaf whose sinks lie nearest.
set best inf
foreach leaf $leaves {
  set sinks {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [center [$iterm getInst]]
    }
  }
  set d [distance [mean_point $sinks] $lock_point]
  if {$d < $best} {
    set best $d
    set lock_leaf $leaf
  }
}
join_pin $lock_flop CLK $lock_leaf
log "clock: [$lock_flop getName] on [$lock_leaf getName], whose sinks' centre lies [microns $best] um away"

# scan chain 7
# The chain is traced back from each ring register's SCD pin to the flop or
# port that drives it, and the lock register goes into the link that passes
# nearest and does not invert.
proc scan_source {inst} {
  set net [pin_net $inst SCD]
  set inverted 0
  while {1} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "the scan input of [$inst getName] has no driver"
      }
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set source [$iterm getInst]
    set master [master_of $source]
    if {[string match sdfxtp* $master]} {
      return [list $source $inverted]
    }
    if {[regexp $::inverter $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp $::repeater $master]} {
      error "[$inst getName] takes its scan input through $master"
    }
    set net [pin_net $source A]
  }
}
set successor {}
set first ""
foreach inst $ring_registers {
  if {$inst eq $lock_flop} {
    continue
  }
  lassign [scan_source $inst] source inverted
  if {$source eq "$::env(SCAN_IN_PORT)\[7\]"} {
    set first $inst
  } else {
    dict set successor $source $inst
    dict set link_inverted $inst $inverted
  }
}
set chain [list $first]
while {[dict exists $successor [lindex $chain end]]} {
  lappend chain [dict get $successor [lindex $chain end]]
}
if {[llength $chain] != [llength $ring_registers]} {
  error "chain 7 holds [llength $chain] of the [llength $ring_registers] ring_clk registers"
}
set best inf
for {set index 1} {$index < [llength $chain]} {incr index} {
  set from [lindex $chain [expr {$index - 1}]]
  set to [lindex $chain $index]
  if {[dict get $link_inverted $to]} {
    continue
  }
  set cost [expr {[distance [center $from] $lock_point] + [distance [center $to] $lock_point]}]
  if {$cost < $best} {
    set best $cost
    set link $index
  }
}
set chain_from [lindex $chain [expr {$link - 1}]]
set chain_to [lindex $chain $link]
set link_net [pin_net $chain_to SCD]
join_pin $lock_flop SCD $link_net
join_pin $chain_to SCD $lock
set nearest [lindex [lsort -real -index 1 [lmap inst $chain {list $inst [distance [center $inst] $lock_point]}]] 0 0]
join_pin $lock_flop SCE [pin_net $nearest SCE]
log "chain 7: [$lock_flop getName] between [$chain_from getName] and [$chain_to getName] (position $link), [expr {[llength $chain] + 1}] flops; scan enable from [$nearest getName]"

# each used spare keeps the marking that the spare cells carry: the gates
# stay untouchable, and the flop stays unmarked for the tree builder
foreach inst $::used {
  $inst setDoNotTouch [dict get $::kept $inst]
}
set changed_nets [lsort -unique $changed_nets]
log "spares used: [join [lmap inst $::used {$inst getName}] {, }]"

# routing
# Only the nets whose pins changed lose their wires, and the router takes
# them incrementally, globally and then in detail. Cells stay where they
# are, so every change is in the metal and via layers.
foreach net $changed_nets {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set points [points_of [list $net]]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set box_length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
    ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($dbu)}]
  set_net_routing -max_length [expr {$::env(CLOCK_LENGTH_FACTOR) * $box_length + $::env(CLOCK_LENGTH_SLACK)}] \
    [get_nets [$net getName]]
}
proc wire_length {net} {
  set wire [$net getWire]
  expr {$wire eq "NULL" ? 0 : [$wire getLength]}
}
foreach net $changed_nets {
  set length_before($net) [wire_length $net]
}
global_route -start_incremental
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
set violations [detailed_route_num_drvs]
log "routing: [llength $changed_nets] nets routed again, $violations router violations"
foreach net $changed_nets {
  puts $changes [format "net %-40s %8s um before, %8s um after" [$net getName] [microns $length_before($net)] \
    [microns [wire_length $net]]]
}
set antennas [check_antennas -report_file $dir/antenna.rpt]

# base layers after the change
set base_after [base_layers]
if {$base_after ne $base_before} {
  set differ 0
  foreach before $base_before after $base_after {
    if {$before ne $after} {
      incr differ
      if {$differ <= 5} {
        log "base layers: $before became $after"
      }
    }
  }
  error "the change moved, added, removed or resized cells ($differ rows differ)"
}
log "base layers: [llength $base_after] instances with the masters, places and orientations of release 1.5"

# timing on the extracted wires
extract_scenes $dir
lappend reached [sta_pin $lock_flop D] [sta_pin $lock_flop SCD] [sta_pin $chain_to SCD]
worst_paths after $reached
worst_paths ring_after [register_ends [concat $ring_registers [list $lock_flop]]]
worst_paths all_after {}
close $timing

# slew and capacitance of the changed nets at ss
# The slew is judged against ECO_SLEW_TARGET, below the constraints' limit,
# because sign-off read slews up to 3% above the flow's.
foreach scene $scenes {
  set_mode $scene
  set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
}
set_scene [lindex $slow_scenes 0]
report_check_types -max_slew -max_capacitance -violators > $dir/electrical.rpt
read_constraints
set file [open $dir/electrical.rpt]
set violators [read $file]
close $file
set overloaded {}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    set pin [get_full_name [sta::db_to_sta_pin $iterm]]
    if {[string first $pin $violators] >= 0} {
      lappend overloaded $pin
    }
  }
}

# hold on the new and changed ends at tt and ff
set misses {}
foreach scene [concat $typical_scenes $fast_scenes] {
  foreach path [find_timing_paths -to $reached -path_delay min -scenes $scene -group_path_count 100 \
    -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend misses "[get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] ns at $scene"
  }
}

# spare report of the change
set summary [open $dir/eco2.txt w]
puts $summary "spares used:"
foreach inst $::used {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  puts $summary [format "  %-28s %-10s %s" [$inst getName] [master_of $inst] [join $pins {, }]]
}

# each used spare's new wires and its slews at ss, from the extracted wires
set_scene [lindex $slow_scenes 0]
puts $summary "spares used, wires and slew at ss:"
foreach inst $::used {
  set wires {}
  set worst_input 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [string match spare_*_lo [$net getName]]} {
      continue
    }
    set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
    if {[$iterm isOutputSignal]} {
      set output_slew $slew
    } elseif {$slew > $worst_input} {
      set worst_input $slew
    }
    lappend wires "[[$iterm getMTerm] getName] [microns $length_before($net)] to [microns [wire_length $net]]"
  }
  puts $summary [format "  %-28s output slew %5.3f ns, worst input slew %5.3f ns, wire of each pin's net before and after, um: %s" [$inst getName] \
    $output_slew $worst_input [join $wires {, }]]
}
puts $summary "nets routed again: [llength $changed_nets]"
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
puts $summary "nets over a slew or capacitance limit at ss: [llength $overloaded] [join $overloaded {, }]"
puts $summary "hold under [format %.3f $::env(ECO_HOLD_MARGIN)] ns on the reached ends: [llength $misses]"
foreach miss $misses {
  puts $summary "  $miss"
}
puts $summary "cells added, removed, moved or resized: 0 (instances compared with release 1.5's)"
close $summary
puts [exec cat $dir/eco2.txt]
puts [exec cat $dir/ring_paths.txt]

# chain report
set report [open $dir/scan_chains.rpt w]
set base [open $::env(ECO_BASE_CHAINS)]
foreach line [split [string trimright [read $base]] \n] {
  if {[regexp {^7\s+(\S+)\s+([0-9]+)(\s.*)$} $line -> clock flops rest]} {
    set line [format "%-5s %-11s %5d%s" 7 $clock [expr {$flops + 1}] $rest]
  } elseif {[regexp {^(.*chain 7, flop )([0-9]+) of ([0-9]+)$} $line -> head position total]} {
    if {$position > $link} {
      incr position
    }
    set line "$head$position of [expr {$total + 1}]"
  }
  puts $report $line
}
close $base
close $report
close $changes

if {$violations || $antennas || [llength $overloaded] || [llength $misses]} {
  error "the ECO ends with $violations router violations, $antennas antenna violations, [llength $overloaded] overloaded pins and [llength $misses] hold misses"
}

write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $dir/tideway_hog.v
write_stage tideway_hog
