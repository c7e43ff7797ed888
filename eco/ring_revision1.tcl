source flow/load.tcl
source flow/corners.tcl
foreach hooks $::env(BACK_HOOKS) {
  source $hooks
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dir $::env(STAGE_DIR)
set prefix $::env(ECO_PREFIX)
set ::clock_tree_built 1
set changes [open $dir/changes.txt w]

set file [open $::env(APPROVED_CELLS)]
set ::approved [split [string trim [read $file]] \n]
close $file

# The start database keeps its placement: every cell that it holds is locked
# while the new cells are legalized.
set start_cells [$block getInsts]

# helpers
set ::repeater {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd[12]|dlymetal6s[246]s)_[0-9]+$}
set ::inverter {^sky130_fd_sc_hd__(inv|clkinv|bufinv)_[0-9]+$}

proc log {text} {
  puts $::changes $text
  puts "eco1: $text"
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

# a net and every net below it through repeaters, each with its polarity
proc repeater_nets {net {inverted 0}} {
  set found [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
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

# the net of a repeater tree whose pins come closest to a point
proc nearest_tap {tree point {polarity any}} {
  set best {}
  set best_distance inf
  foreach entry $tree {
    lassign $entry net inverted
    if {$polarity ne "any" && $inverted != $polarity} {
      continue
    }
    foreach iterm [$net getITerms] {
      set d [distance [center [$iterm getInst]] $point]
      if {$d < $best_distance} {
        set best_distance $d
        set best $entry
      }
    }
  }
  if {$best eq ""} {
    error "no tap with polarity $polarity"
  }
  return [list {*}$best $best_distance]
}

# a cell of the approved list, at the size asked for or the next smaller one
proc new_cell {master name} {
  regexp {^(.*)_([0-9]+)$} $master -> family size
  set master ""
  foreach candidate [list $size 2 1] {
    if {$candidate <= $size && "sky130_fd_sc_hd__${family}_$candidate" in $::approved} {
      set master sky130_fd_sc_hd__${family}_$candidate
      break
    }
  }
  if {$master eq ""} {
    error "no $family of size $size or smaller on the approved list"
  }
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "can't create $name"
  }
  lappend ::new_cells $inst
  return $inst
}

# nets take a name of their own, since a netlist keeps cells and nets in one name space
proc new_net {name} {
  set net [odb::dbNet_create $::block ${::prefix}net_$name]
  if {$net eq "NULL"} {
    error "can't create net $name"
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# ring clock tree and registers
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
set xs [lmap inst $ring_registers {lindex [center $inst] 0}]
set ys [lmap inst $ring_registers {lindex [center $inst] 1}]
set margin [expr {int($::env(ECO_ROOM_MARGIN) * $dbu)}]
set ring_box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set anchor [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
log "ring node: [llength $ring_registers] ring_clk registers on [llength $leaves] leaves, box [lmap value $ring_box {microns $value}] um"

# taps
# Every flit bit that the change reads is taken from its repeater tree where
# that comes closest to the ring node, with whatever polarity it has there.
proc flit_tap {bit} {
  set port [expr {$bit eq "valid" ? "ring_in_valid" : "ring_in_data\[$bit\]"}]
  set tap [nearest_tap [repeater_nets [[$::block findBTerm $port] getNet]] $::anchor]
  if {[lindex $tap 2] > $::env(ECO_TAP_REACH) * $::dbu} {
    error "$port comes no closer than [microns [lindex $tap 2]] um to the ring node"
  }
  log "tap $port: [[lindex $tap 0] getName][expr {[lindex $tap 1] ? " inverted" : ""}], [microns [lindex $tap 2]] um from the ring node"
  set ::taps($bit) $tap
}
flit_tap valid
for {set bit 0} {$bit < 32} {incr bit} {
  flit_tap $bit
}

set reset_register {}
foreach inst $ring_registers {
  if {[string match "u_rst_ring.rst\$*" [$inst getName]]} {
    set reset_register $inst
  }
}
if {$reset_register eq ""} {
  error "no ring reset register"
}
set reset_tap [nearest_tap [repeater_nets [[$reset_register findITerm Q] getNet]] $anchor 0]
set ring_reset [lindex $reset_tap 0]
log "tap ring_rst: [$ring_reset getName], [microns [lindex $reset_tap 2]] um from the ring node"

# flit decode
# A literal is a flit bit and the value that it must have. Each gate input
# takes its tap's net, and a literal that must be 0 on a true tap, or 1 on an
# inverted one, goes to an inverting input. The forms below take any mix.
set and_forms {
  2,0 {and2 {A B} X}     2,1 {and2b {A_N B} X}      2,2 {nor2 {A B} Y}
  3,0 {and3 {A B C} X}   3,1 {and3b {A_N B C} X}    3,2 {nor3b {A B C_N} Y}   3,3 {nor3 {A B C} Y}
  4,0 {and4 {A B C D} X} 4,1 {and4b {A_N B C D} X}  4,2 {and4bb {A_N B_N C D} X}
  4,3 {nor4b {A B C D_N} Y} 4,4 {nor4 {A B C D} Y}
}

proc and_gate {name inputs} {
  set inverting {}
  set plain {}
  foreach input $inputs {
    lassign $input net inverted
    if {$inverted} {
      lappend inverting $net
    } else {
      lappend plain $net
    }
  }
  lassign [dict get $::and_forms [llength $inputs],[llength $inverting]] form pins output
  set inst [new_cell ${form}_1 $::prefix$name]
  foreach pin $pins net [concat $inverting $plain] {
    attach $inst $pin $net
  }
  set net [new_net $name]
  attach $inst $output $net
  return $net
}

proc literal {bit value} {
  lassign $::taps($bit) net inverted
  list $net [expr {$value == $inverted}]
}

proc field {high low value} {
  set literals {}
  for {set bit $high} {$bit >= $low} {incr bit -1} {
    lappend literals [literal $bit [expr {($value >> ($bit - $low)) & 1}]]
  }
  return $literals
}

set node [field 29 24 $::env(ECO_NODE_ID)]
set node_high [and_gate node_high [lrange $node 0 3]]
set node_low [and_gate node_low [concat [lrange $node 4 5] [list [literal valid 1] [literal 23 0]]]]
set address_middle [and_gate address_middle [field 22 19 0]]
set own {}
foreach {address} {5 0} {
  set address_low [and_gate address${address}_low [field 18 16 $address]]
  set own_flit [and_gate own$address [lmap net [list $node_high $node_low $address_middle $address_low] {list $net 0}]]
  dict set own $address $own_flit
}
set write5 [and_gate write5 [concat [field 31 30 1] [list [list [dict get $own 5] 0]]]]
set read5 [and_gate read5 [concat [field 31 30 2] [list [list [dict get $own 5] 0]]]]
set read0 [and_gate read0 [concat [field 31 30 2] [list [list [dict get $own 0] 0]]]]

# load and hold
set data_inverted 0
set data_plain 0
for {set bit 0} {$bit < 16} {incr bit} {
  if {[lindex $taps($bit) 1]} {
    incr data_inverted
  } else {
    incr data_plain
  }
}
if {$data_plain} {
  set load [and_gate load [list [list $ring_reset 1] [list $write5 0]]]
}
if {$data_inverted} {
  set inst [new_cell or2b_1 ${prefix}load_n]
  attach $inst A $ring_reset
  attach $inst B_N $write5
  set load_n [new_net load_n]
  attach $inst X $load_n
}
set keep [and_gate keep [list [list $ring_reset 1] [list $write5 1]]]

# scratch register
set scratch {}
for {set bit 0} {$bit < 16} {incr bit} {
  # named as synthesis names the register, in the database's escaped form
  set flop [new_cell sdfxtp_1 "u_ring.scratch\\\[$bit\\\]\$_SDFFE_PP0P_"]
  set q [new_net scratch_$bit]
  set next [new_net scratch_next_$bit]
  attach $flop Q $q
  attach $flop D $next
  lassign $taps($bit) data inverted
  if {$inverted} {
    set inst [new_cell a2bb2o_1 ${prefix}scratch_next_$bit]
    attach $inst A1_N $data
    attach $inst A2_N $load_n
  } else {
    set inst [new_cell a22o_1 ${prefix}scratch_next_$bit]
    attach $inst A1 $load
    attach $inst A2 $data
  }
  attach $inst B1 $keep
  attach $inst B2 $q
  attach $inst X $next
  lappend scratch $flop
}

# read path
# Release 1.3 reads 0 at 0x05 and in identity bits 7:4, so the new terms are
# ORed into the response register's D input.
set changed_nets {}
set revision_bits [expr {$::env(ECO_REVISION) << 4}]
for {set bit 0} {$bit < 16} {incr bit} {
  set flop [$block findInst "u_ring.ring_out_data\\\[$bit\\\]\$_DFF_P_"]
  if {$flop eq "NULL"} {
    error "no response register for bit $bit"
  }
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  set response [new_net response_$bit]
  if {($revision_bits >> $bit) & 1} {
    set inst [new_cell a211o_1 ${prefix}response_$bit]
    attach $inst C1 $read0
  } else {
    set inst [new_cell a21o_1 ${prefix}response_$bit]
  }
  attach $inst A1 $read5
  attach $inst A2 [[[lindex $scratch $bit] findITerm Q] getNet]
  attach $inst B1 $old
  attach $inst X $response
  $d connect $response
  lappend changed_nets $old
}
log "[llength $new_cells] cells: [llength $scratch] scratch flops, $data_plain data bits tapped true and $data_inverted inverted"

# first places
# Each new cell goes to the mean of the cells that it connects to, twice
# over, so that the new cells settle among their start neighbours.
proc settle {cells} {
  for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst $cells {
      set points {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            lappend points [center [$other getInst]]
          }
        }
      }
      if {[llength $points]} {
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set x [expr {min(max($x, [lindex $::ring_box 0]), [lindex $::ring_box 2])}]
        set y [expr {min(max($y, [lindex $::ring_box 1]), [lindex $::ring_box 3])}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
      }
    }
  }
}
foreach inst $new_cells {
  $inst setLocation {*}$anchor
}
settle $new_cells

# clock
# Each scratch flop takes the leaf whose sinks lie nearest, with at most
# ECO_LEAF_SINKS new sinks on one leaf, and is put among those sinks, so that
# no leaf net grows beyond its own sinks. The other new cells then settle
# round the flops again.
set leaf_center {}
foreach leaf $leaves {
  set points {}
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      lappend points [center [$iterm getInst]]
    }
  }
  dict set leaf_center $leaf [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
}
set added {}
foreach flop $scratch {
  set point [center $flop]
  set ranked [lsort -real -index 1 [lmap leaf $leaves {list $leaf [distance [dict get $leaf_center $leaf] $point]}]]
  set chosen ""
  foreach entry $ranked {
    set leaf [lindex $entry 0]
    if {![dict exists $added $leaf] || [dict get $added $leaf] < $::env(ECO_LEAF_SINKS)} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq ""} {
    error "no ring_clk leaf with room for [$flop getName]"
  }
  dict incr added $chosen
  attach $flop CLK $chosen
  $flop setLocation {*}[lmap value [dict get $leaf_center $chosen] {expr {int($value)}}]
  log "clock [$flop getName]: [$chosen getName], whose sinks lie [microns [lindex $entry 1]] um away"
}
lappend changed_nets {*}[dict keys $added]
set others {}
foreach inst $new_cells {
  if {$inst ni $scratch} {
    lappend others $inst
  }
}
settle $others

# scan chain 7
# The chain is traced back from each ring register's SCD pin through
# repeaters and inverters to the flop or port that drives it. The new flops
# go into a link that does not invert, so that the chain keeps its polarity.
proc scan_source {inst} {
  set net [[$inst findITerm SCD] getNet]
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "the scan input of [$inst getName] has no driver"
      }
      return [list [[lindex $ports 0] getName] $inverted]
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match *sdfxtp* $master]} {
      return [list $source $inverted]
    }
    if {[regexp $::inverter $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp $::repeater $master]} {
      error "[$inst getName] takes its scan input through $master"
    }
    set net [[$source findITerm A] getNet]
  }
}
set successor {}
set first ""
foreach inst $ring_registers {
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

set points [lmap flop $scratch {center $flop}]
set middle [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / 16}] \
  [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / 16}]]
set best inf
for {set index 1} {$index < [llength $chain]} {incr index} {
  set from [lindex $chain [expr {$index - 1}]]
  set to [lindex $chain $index]
  if {[dict get $link_inverted $to]} {
    continue
  }
  set cost [expr {[distance [center $from] $middle] + [distance [center $to] $middle]}]
  if {$cost < $best} {
    set best $cost
    set link $index
  }
}
set from [lindex $chain [expr {$link - 1}]]
set to [lindex $chain $link]

set order {}
set left $scratch
set point [center $from]
while {[llength $left]} {
  set nearest [lindex [lsort -real -index 1 [lmap flop $left {list $flop [distance [center $flop] $point]}]] 0 0]
  lappend order $nearest
  set left [lsearch -all -inline -not -exact $left $nearest]
  set point [center $nearest]
}

set scd [$to findITerm SCD]
set link_net [$scd getNet]
$scd disconnect
set previous $link_net
foreach flop $order {
  attach $flop SCD $previous
  set previous [[$flop findITerm Q] getNet]
}
$scd connect $previous
lappend changed_nets $link_net

# each new flop's scan enable from the nearest ring register's
foreach flop $scratch {
  set nearest [lindex [lsort -real -index 1 [lmap inst $ring_registers {list $inst [distance [center $inst] [center $flop]]}]] 0 0]
  set enable [[$nearest findITerm SCE] getNet]
  attach $flop SCE $enable
  lappend changed_nets $enable
}
log "chain 7: [llength $scratch] flops between [$from getName] and [$to getName], [expr {[llength $chain] + [llength $scratch]}] flops"

foreach bit [array names taps] {
  lappend changed_nets [lindex $taps($bit) 0]
}
lappend changed_nets $ring_reset
set changed_nets [lsort -unique $changed_nets]
global_connect

# room
# The fill cells in the ring node's box leave while new cells are legalized
# with every start cell locked. Those that no new cell overlaps then return
# with their names and places, and fill cells of the ECO's own name take the
# gaps beside the new cells at the end.
proc inside {inst box} {
  set b [$inst getBBox]
  expr {[$b xMin] >= [lindex $box 0] && [$b yMin] >= [lindex $box 1] && [$b xMax] <= [lindex $box 2] && [$b yMax] <= [lindex $box 3]}
}

proc corners {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

foreach inst $start_cells {
  dict set start_status $inst [$inst getPlacementStatus]
}
set fill_lifted 0
set fill_left {}

proc legalize {cells} {
  set lifted {}
  foreach inst [$::block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__fill_[0-9]+$} [[$inst getMaster] getName]] && [inside $inst $::ring_box]} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [corners $inst]]
      dict unset ::start_status $inst
      odb::dbInst_destroy $inst
    }
  }
  incr ::fill_lifted [llength $lifted]

  foreach inst [$::block getInsts] {
    if {$inst in $cells} {
      $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] ne "NONE"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $::env(ECO_CELL_REACH)
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_status $inst]} {
      $inst setPlacementStatus [dict get $::start_status $inst]
    } else {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $cells {
    if {![inside $inst $::ring_box]} {
      error "[$inst getName] was placed outside the ring node's box"
    }
  }

  foreach entry $lifted {
    lassign $entry name master location orient status box
    set overlapped 0
    foreach other $::new_cells {
      if {[overlaps $box [corners $other]]} {
        set overlapped 1
        break
      }
    }
    if {$overlapped} {
      lappend ::fill_left $name
      continue
    }
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus $status
    dict set ::start_status $inst $status
  }
}

set_placement_padding -global -left 0 -right 0
foreach inst $new_cells {
  $inst setOrient R0
  $inst setPlacementStatus PLACED
}
legalize $new_cells
check_placement -verbose

# drive strengths
# The decode gates start at the smallest size of their form, and some drive
# nets to every scratch bit. Each new cell whose net breaks the slew or
# capacitance limit at ss grows within its family, judged on the placement's
# estimate before routing and on the extracted wires after it. The slew is
# judged against ECO_SLEW_TARGET, below the constraints' limit, because
# sign-off read slews up to 3% above the flow's.
proc larger_master {master} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} [$master getName] -> family drive]} {
    return NULL
  }
  foreach size {2 4 6 8} {
    if {$size > $drive && "${family}_$size" in $::approved} {
      return [[ord::get_db] findMaster ${family}_$size]
    }
  }
  return NULL
}

proc overloaded_cells {cells} {
  foreach scene $::scenes {
    set_mode $scene
    set_max_transition $::env(ECO_SLEW_TARGET) [current_design]
  }
  set_scene [lindex $::slow_scenes 0]
  set report $::dir/electrical_new.rpt
  report_check_types -max_slew -max_capacitance -violators > $report
  set file [open $report]
  set text [read $file]
  close $file
  read_constraints
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$pin getNet]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {$inst in $cells && $inst ni $found} {
      lappend found $inst
    }
  }
  return $found
}

proc grow {cells} {
  set grown {}
  foreach inst $cells {
    set larger [larger_master [$inst getMaster]]
    if {$larger eq "NULL"} {
      error "[$inst getName] ([[$inst getMaster] getName]) breaks a limit and can't grow"
    }
    log "drive: [$inst getName] [[$inst getMaster] getName] -> [$larger getName]"
    $inst swapMaster $larger
    lappend grown $inst
  }
  return $grown
}

read_constraints
for {set round 0} {$round < 5} {incr round} {
  estimate_parasitics -placement
  set overloaded [overloaded_cells $new_cells]
  if {![llength $overloaded]} {
    break
  }
  legalize [grow $overloaded]
}

log "fill: [llength $fill_left] fill cells under the new cells left for good"
foreach name $fill_left {
  puts $changes "fill removed: $name"
}
check_placement -verbose

# routing
# Only the nets that the ECO created or whose pins it changed lose their
# wires, and the router takes them incrementally, globally and then in
# detail.
proc route_nets {cells nets} {
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]

  # a clock leaf is held near its bounding box, as the flow's global route holds it
  foreach net $nets {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set xs [lmap iterm [$net getITerms] {lindex [center [$iterm getInst]] 0}]
    set ys [lmap iterm [$net getITerms] {lindex [center [$iterm getInst]] 1}]
    set box_length [expr {(([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + \
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])) / double($::dbu)}]
    set_net_routing -max_length [expr {$::env(CLOCK_LENGTH_FACTOR) * $box_length + $::env(CLOCK_LENGTH_SLACK)}] \
      [get_nets [$net getName]]
  }
  global_route -start_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::dir/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
  log "routing: [llength $nets] nets routed again, [detailed_route_num_drvs] router violations"
  return $nets
}

set rerouted [route_nets $new_cells $changed_nets]
extract_scenes $dir

# drive strengths on the extracted wires
set overloaded [overloaded_cells $new_cells]
if {[llength $overloaded]} {
  set grown [grow $overloaded]
  legalize $grown
  lappend rerouted {*}[route_nets $grown {}]
  set rerouted [lsort -unique $rerouted]
  extract_scenes $dir
  set overloaded [overloaded_cells $new_cells]
  if {[llength $overloaded]} {
    error "new cells still break a slew or capacitance limit: [join [lmap inst $overloaded {$inst getName}] {, }]"
  }
}

# hold on the new paths
proc sta_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  sta::db_to_sta_pin $iterm
}

set new_ends {}
foreach flop $scratch {
  lappend new_ends [sta_pin $flop D] [sta_pin $flop SCD]
}
lappend new_ends [sta_pin $to SCD]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend new_ends [sta_pin [$block findInst "u_ring.ring_out_data\\\[$bit\\\]\$_DFF_P_"] D]
}

proc hold_misses {ends} {
  set misses {}
  foreach scene [concat $::typical_scenes $::fast_scenes] {
    foreach path [find_timing_paths -to $ends -path_delay min -scenes $scene -group_path_count 100 \
      -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_MARGIN)] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $misses $end] || [get_property $path slack] < [dict get $misses $end]} {
        dict set misses $end [get_property $path slack]
      }
    }
  }
  return $misses
}

proc worst_hold {ends} {
  set worst inf
  foreach scene [concat $::typical_scenes $::fast_scenes] {
    foreach path [find_timing_paths -to $ends -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}


# Each new end below ECO_HOLD_MARGIN at tt or ff on the extracted wires gets
# a delay cell in front of it, legalized like the other new cells,
# and its nets are routed again.
set delay_cells {}
dict for {end slack} [hold_misses $new_ends] {
  set cell [insert_buffer -load_pins [get_pins $end] -buffer_cell $::env(ECO_DELAY_CELL) -buffer_name ${prefix}hold \
    -net_name ${prefix}net_hold]
  if {[catch {$cell getName} name]} {
    set name [get_full_name $cell]
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
  lappend delay_cells $inst
  log "hold: delay cell $name before $end ([format %.3f $slack] ns)"
}
if {[llength $delay_cells]} {
  lappend new_cells {*}$delay_cells
  legalize $delay_cells
  lappend rerouted {*}[route_nets $delay_cells {}]
  set rerouted [lsort -unique $rerouted]
  extract_scenes $dir
}
set misses [hold_misses $new_ends]
if {[dict size $misses]} {
  error "hold still misses at [join [dict keys $misses] {, }]"
}
set violations [detailed_route_num_drvs]

# antennas
# A diode would need a free site and a new cell that the frozen check does
# not allow, so an antenna violation stops the stage.
set antennas [check_antennas -report_file $dir/antenna.rpt]

# fill of the gaps beside the new cells
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has unconnected shapes"
  }
}
set added_fill 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}fill_* [$inst getName]]} {
    incr added_fill
  }
}
log "fill: $added_fill cells added beside the new cells"

if {$violations || $antennas} {
  error "the ECO ends with $violations router violations and $antennas antenna violations"
}

# timing on the extracted wires, which the fill does not change
set arrivals [dict get $::arrival_cache ring_clk]
set summary [open $dir/eco1.txt w]
foreach scene $scenes {
  puts $summary [format "%-9s setup %7.3f ns  hold %7.3f ns" $scene [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
}
foreach scene {func_ss func_tt func_ff} {
  set times [lsort -real [dict values [dict get $arrivals $scene]]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $summary [format "%-9s ring_clk arrival mean %.3f ns over %d registers, %.3f to %.3f ns, skew %.3f ns" $scene $mean \
    [llength $times] [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
}
set arrival_by_name {}
dict for {pin time} [dict get $arrivals func_ss] {
  if {[catch {get_full_name $pin} name]} {
    set name $pin
  }
  dict set arrival_by_name $name $time
}
foreach flop $scratch {
  set pin [get_full_name [sta_pin $flop CLK]]
  if {![dict exists $arrival_by_name $pin]} {
    error "no arrival of ring_clk at $pin, among [lrange [dict keys $arrival_by_name] 0 2]"
  }
  puts $summary [format "func_ss   %s at %.3f ns" $pin [dict get $arrival_by_name $pin]]
}
puts $summary "hold on the new ends, extracted: [format %.3f [worst_hold $new_ends]] ns"
puts $summary "router violations: $violations"
puts $summary "antenna violations: $antennas"
puts $summary "cells added: [llength $new_cells] logic, $added_fill fill; fill cells removed: [llength $fill_left]"
puts $summary "nets routed again: [llength $rerouted]"
close $summary
puts [exec cat $dir/eco1.txt]

# chain report
set report [open $dir/scan_chains.rpt w]
set base [open $::env(ECO_BASE_CHAINS)]
foreach line [split [string trimright [read $base]] \n] {
  if {[regexp {^7\s+(\S+)\s+([0-9]+)(\s.*)$} $line -> clock flops rest]} {
    set line [format "%-5s %-11s %5d%s" 7 $clock [expr {$flops + [llength $scratch]}] $rest]
  }
  puts $report $line
}
close $base
close $report

close $changes
report_checks -path_delay min -through [lmap flop $scratch {sta_pin $flop Q}] -scenes $fast_scenes -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $dir/hold.rpt

write_verilog -remove_cells $::env(NETLIST_PHYSICAL_CELLS) $dir/tideway_hog.v
write_stage tideway_hog
