# clock distribution of clk
# A buffered trunk takes clk from the west pin along the middle of the band
# to the middle of the block, and a binary tree of equal branches on the same
# line takes it to the middle of each column. Below each branch end every
# zone of the column (the band with the rows and the south gap, and the two
# edge channels) has a tap, and under each tap the sinks are clustered bottom
# up into leaves and nodes whose load stays within a capacitance budget.
# Each clock gate is copied once for each node-sized group of its leaves, so
# a gate takes the place of a node. The taps are then padded to one arrival.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set node_master [[ord::get_db] findMaster $::env(CLOCK_NODE_CELL)]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set wire_cap $::env(CLOCK_WIRE_CAP)
set leaf_load $::env(CLOCK_LEAF_LOAD)
set node_load $::env(CLOCK_NODE_LOAD)
set clock_cells {}
set clock_taps {}

# pin capacitance from the slow corner's views
array set pin_caps {}
proc pin_cap {iterm} {
  global pin_caps
  set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
  if {![info exists pin_caps($key)]} {
    set lib_pin [lindex [get_lib_pins */$key] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $key"
    }
    set pin_caps($key) [get_property $lib_pin capacitance]
  }
  return $pin_caps($key)
}

# a node is an input pin with its place in microns and its capacitance
proc node_of {iterm} {
  global dbu
  set box [$iterm getBBox]
  list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] [pin_cap $iterm]
}

# load of a group
# The wire estimate from the group's box and count matched the median routed
# clock net of release 1.0 (run r13) within 1%.
proc group_load {nodes} {
  global wire_cap
  set caps 0.0
  set xs {}
  set ys {}
  foreach node $nodes {
    lassign $node iterm x y cap
    set caps [expr {$caps + $cap}]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $nodes]
  set wire [expr {max($width + $height, 0.8 * sqrt($count * $width * $height) + 0.2 * ($width + $height))}]
  set ::group_wire $wire
  expr {$caps + $wire_cap * $wire}
}

# groups within a load
# A group over the budget is cut across its longer side into two parts whose
# counts follow the number of groups that its load needs, so that the groups
# come out close to the budget.
proc split_nodes {nodes budget} {
  set load [group_load $nodes]
  if {[llength $nodes] <= 1 || $load <= $budget} {
    return [list $nodes]
  }
  set parts [expr {int(ceil($load / $budget))}]
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set half [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * ($parts / 2) / double($parts))))}]
  concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $budget] [split_nodes [lrange $sorted $half end] $budget]
}

# groups within a load, with small remainders joined to their nearest group
# A group of less than a third of the budget, such as a register or two far
# from the rest of a gate's, would be far faster than the others on its
# level, so it joins the nearest other group if their load stays within
# 1.15 times the budget.
proc group_nodes {nodes budget} {
  set groups [split_nodes $nodes $budget]
  set merged 1
  while {$merged && [llength $groups] > 1} {
    set merged 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      set group [lindex $groups $i]
      if {[group_load $group] >= $budget / 3.0} {
        continue
      }
      lassign [group_place $group] x y
      set best -1
      set nearest inf
      for {set j 0} {$j < [llength $groups]} {incr j} {
        if {$j == $i} {
          continue
        }
        lassign [group_place [lindex $groups $j]] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $nearest} {
          set nearest $distance
          set best $j
        }
      }
      set joined [concat [lindex $groups $best] $group]
      if {[group_load $joined] <= 1.15 * $budget} {
        set groups [lreplace $groups $best $best $joined]
        set groups [lreplace $groups $i $i]
        set merged 1
        break
      }
    }
  }
  return $groups
}

# the place of a new cell: the group's member nearest to its centre, which lies in a row
proc group_place {nodes} {
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best {}
  set nearest inf
  foreach node $nodes {
    lassign $node iterm node_x node_y
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best [list $node_x $node_y]
    }
  }
  if {$best eq ""} {
    set best [list $x $y]
  }
  return $best
}

proc place_cell {inst x y} {
  global dbu
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# a buffer that drives the group from its input net, returned as a node
proc drive_group {name nodes input {master ""}} {
  global block node_master clock_cells
  if {$master eq ""} {
    set master $node_master
  }
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach node $nodes {
    set iterm [lindex $node 0]
    $iterm disconnect
    $iterm connect $net
  }
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  place_cell $inst {*}[group_place $nodes]
  lappend clock_cells $inst
  group_load $nodes
  set ::clock_wire [expr {$::clock_wire + $::group_wire}]
  node_of [$inst findITerm A]
}
set clock_wire 0.0

# zones and columns
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set south_bottom inf
set south_top -inf
set north_bottom inf
set north_top -inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMin] < $core_middle} {
      set south_bottom [expr {min($south_bottom, [$box yMin] / double($dbu))}]
      set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
      set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
      set north_top [expr {max($north_top, [$box yMax] / double($dbu))}]
    }
  }
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
set taps $::env(CLOCK_TAPS)
set column_width [expr {($core_right - $core_left) / $taps}]
# An edge channel is a zone of its own only beside a macro: in the south gap
# the strip along the edge belongs to the gap.
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] / double($dbu) - $::env(MACRO_HALO)}] [expr {[$box xMax] / double($dbu) + $::env(MACRO_HALO)}] \
      [expr {[$box yMin] < $core_middle ? "south" : "north"}]]
  }
}
proc beside_macro {x row} {
  global macro_spans
  foreach span $macro_spans {
    if {[lindex $span 2] eq $row && $x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
proc area_of {node} {
  global south_bottom north_top core_left column_width taps
  lassign $node iterm x y
  set zone middle
  if {$y < $south_bottom + 1.0 && [beside_macro $x south]} {
    set zone south
  } elseif {$y > $north_top - 1.0 && [beside_macro $x north]} {
    set zone north
  }
  set column [expr {min($taps - 1, max(0, int(($x - $core_left) / $column_width)))}]
  return $column,$zone
}

# sinks of the root net
set clock_net [[$block findBTerm clk] getNet]
set gates {}
array unset free_sinks
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend gates $inst
    continue
  }
  set node [node_of $iterm]
  lappend free_sinks([area_of $node]) $node
}

# gated leaves and gate copies
# A gate's registers are clustered into leaves by zone, and the leaves into
# node-sized groups, each of which joins the tap of the column that it lies
# in. Clustered by column as well, the readout's entries left about 130
# leaves of one or two registers, which came out 0.4 ns early. The gate
# keeps the group nearest to it and every other group gets a copy of the
# gate, so the gated branches have the same depth as the free ones and stay
# local.
array unset upper_nodes
array unset gate_leaves
set gate_copies 0
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate_load $::env(CLOCK_GATE_LOAD)
foreach gate $gates {
  $gate swapMaster $gate_master
  set gated [[$gate findITerm GCLK] getNet]
  array unset gated_sinks
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set node [node_of $iterm]
      lappend gated_sinks([lindex [split [area_of $node] ,] 1]) $node
    }
  }
  set groups {}
  set index 0
  foreach area [lsort [array names gated_sinks]] {
    set leaves {}
    foreach members [group_nodes $gated_sinks($area) $leaf_load] {
      lappend leaves [drive_group "[$gate getName]_leaf$index" $members ""]
      incr index
    }
    foreach group [group_nodes $leaves $gate_load] {
      set column [lindex [split [area_of [list {} {*}[group_place $group]]] ,] 0]
      lappend groups [list $column,$area $group]
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set own 0
  set nearest inf
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [group_place [lindex $groups $i 1]] x y
    set distance [expr {abs($x - $gate_x / double($dbu)) + abs($y - $gate_y / double($dbu))}]
    if {$distance < $nearest} {
      set nearest $distance
      set own $i
    }
  }
  for {set i 0} {$i < [llength $groups]} {incr i} {
    lassign [lindex $groups $i] area group

    # A gate with one leaf whose load it can drive itself takes the leaf's
    # place, since a gate and a leaf with a register or two came out 0.4 ns
    # ahead of the rest.
    set as_leaf 0
    if {[llength $group] == 1} {
      set leaf [[lindex $group 0 0] getInst]
      set leaf_net [[$leaf findITerm X] getNet]
      set sinks {}
      foreach iterm [$leaf_net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks [node_of $iterm]
        }
      }
      if {[group_load $sinks] <= $::env(CLOCK_GATE_LEAF_LOAD)} {
        set as_leaf 1
        set group $sinks
        set clock_cells [lsearch -all -inline -not -exact $clock_cells $leaf]
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $leaf_net
      }
    }
    if {$i == $own} {
      set copy $gate
      set net $gated
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$i"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_copy$i"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      incr gate_copies
    }
    foreach node $group {
      set iterm [lindex $node 0]
      $iterm disconnect
      $iterm connect $net
    }
    place_cell $copy {*}[group_place $group]
    group_load $group
    set clock_wire [expr {$clock_wire + $group_wire}]
    if {$as_leaf} {
      lappend gate_leaves($area) [node_of [$copy findITerm CLK]]
    } else {
      lappend upper_nodes($area) [node_of [$copy findITerm CLK]]
    }
  }
}
puts "clock gates: [llength $gates] gates, $gate_copies copies, [llength $clock_cells] gated leaves"

# free leaves and nodes
# Leaves of free registers are grouped into nodes once, so that a free
# register sits as deep under its tap as a gated one. These nodes are
# CLOCK_FIRST_NODE_CELL within CLOCK_NODE_LOAD, whose delay is close to a
# gate's: built of clkbuf_8 within 0.12 pF they ran 0.13 ns ahead of the gates
# on their level.
set leaf_count 0
set node_count 0
set first_node_master [[ord::get_db] findMaster $::env(CLOCK_FIRST_NODE_CELL)]
foreach area [lsort -unique [concat [array names free_sinks] [array names gate_leaves]]] {
  set leaves {}
  if {[info exists free_sinks($area)]} {
    foreach members [group_nodes $free_sinks($area) $leaf_load] {
      lappend leaves [drive_group "clock_leaf_$leaf_count" $members ""]
      incr leaf_count
    }
  }
  if {[info exists gate_leaves($area)]} {
    lappend leaves {*}$gate_leaves($area)
  }
  foreach members [group_nodes $leaves $node_load] {
    if {[llength $members] == 1 && [llength $leaves] == 1} {
      lappend upper_nodes($area) [lindex $members 0]
      continue
    }
    lappend upper_nodes($area) [drive_group "clock_node_$node_count" $members "" $first_node_master]
    incr node_count
  }
}
# With CLOCK_STRUCTURE = leaves, the nodes and gates hang on the clock pin's
# net here and the tree builder builds the tree above them.
if {$::env(CLOCK_STRUCTURE) eq "leaves"} {
  foreach area [array names upper_nodes] {
    foreach node $upper_nodes($area) {
      set iterm [lindex $node 0]
      if {[$iterm getNet] eq "NULL"} {
        $iterm connect $clock_net
      }
    }
  }
  puts [format "clock wire estimate below the nodes: %.1f mm" [expr {$clock_wire / 1000.0}]]
  return
}

# nodes above the first level
# Above the first level the nodes of an area form a balanced tree: the
# number of levels is set by the count and CLOCK_FANOUT, and each level cuts
# its nodes into parts of equal count, so every first-level node lies
# equally deep under the tap. Grouped by load instead, a few nodes far from
# the rest ended in chains of one-load buffers that ran 0.6 ns early.
proc cut_nodes {nodes parts} {
  if {$parts <= 1 || [llength $nodes] <= 1} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $nodes]
  set first [expr {$parts / 2}]
  set half [expr {max(1, min([llength $sorted] - 1, round([llength $sorted] * $first / double($parts))))}]
  concat [cut_nodes [lrange $sorted 0 [expr {$half - 1}]] $first] [cut_nodes [lrange $sorted $half end] [expr {$parts - $first}]]
}

proc balanced_nodes {nodes levels} {
  global node_count
  if {$levels == 0} {
    return $nodes
  }
  set parts [expr {min([llength $nodes], int(ceil(pow([llength $nodes], 1.0 / ($levels + 1)))))}]
  set roots {}
  foreach part [cut_nodes $nodes $parts] {
    set children [balanced_nodes $part [expr {$levels - 1}]]
    lappend roots [drive_group "clock_node_[incr node_count]" $children ""]
  }
  return $roots
}

array unset tap_groups
foreach area [lsort [array names upper_nodes]] {
  set nodes $upper_nodes($area)
  set levels [expr {max(0, int(ceil(log([llength $nodes]) / log($::env(CLOCK_FANOUT)))) - 1)}]
  set tap_groups($area) [list [balanced_nodes $nodes $levels]]
}
puts "clock leaves: $leaf_count free leaves, $node_count nodes"

# trunk and branches
proc clock_buffer {name x y input} {
  global block trunk_master clock_cells
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_cell $inst $x $y
  lappend clock_cells $inst
  return $output
}

# A wire along the band with a repeater at the start of each segment of at
# most CLOCK_REPEATER_SPACING, so that at a split each branch has a driver
# of its own and the net before the split stays short.
proc clock_wire {name from to input} {
  global spine_y
  set steps [expr {max(1, int(ceil(abs($to - $from) / $::env(CLOCK_REPEATER_SPACING))))}]
  set net $input
  for {set step 0} {$step < $steps} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($steps)}]
    set net [clock_buffer ${name}_$step $x $spine_y $net]
  }
  return $net
}

set spine_y [expr {($south_top + $north_bottom) / 2.0}]
set middle [expr {($core_left + $core_right) / 2}]
set pin_box [[$block findBTerm clk] getBBox]
set trunk [clock_wire clock_trunk $core_left $middle $clock_net]

# Each level halves the columns that a branch serves and moves to the
# middle of each half, so every branch end is the same length from the
# middle.
set branches [list [list $middle 0 $taps $trunk [list $trunk]]]
set level 0
while {[llength $branches] < $taps} {
  incr level
  set next {}
  foreach branch $branches {
    lassign $branch x first count net path
    set half [expr {$count / 2}]
    foreach part [list $first [expr {$first + $half}]] {
      set target [expr {$core_left + ($part + $half / 2.0) * $column_width}]
      set end [clock_wire clock_branch_${level}_$part $x $target $net]
      lappend next [list $target $part $half $end [concat $path [list $end]]]
    }
  }
  set branches $next
}

# taps
array unset column_paths
foreach branch $branches {
  lassign $branch x column count net path
  set column_paths($column) $path
  foreach zone {middle south north} {
    if {![info exists tap_groups($column,$zone)]} {
      continue
    }
    set index 0
    foreach members $tap_groups($column,$zone) {
      set tap [drive_group "clock_tap_${column}_${zone}_$index" $members $net]
      lappend clock_taps [list [lindex $tap 0] $column $zone]

      # A tap far from its branch end, such as one in an edge channel, gets a
      # leg driver at the branch end, which keeps the leg's wire off the branch.
      lassign $tap iterm tap_x tap_y
      if {abs($tap_x - $x) + abs($tap_y - $spine_y) > $::env(CLOCK_LEG_LENGTH)} {
        set leg [clock_buffer "clock_leg_${column}_${zone}_$index" $x $spine_y $net]
        $iterm disconnect
        $iterm connect $leg
      }
      incr index
    }
  }
}
puts "clock distribution: [llength $clock_cells] buffers, [llength $clock_taps] taps, band middle at [format %.1f $spine_y] um"
puts [format "clock wire estimate below the branch ends: %.1f mm" [expr {$clock_wire / 1000.0}]]

# registers under a tap, for its arrival
proc tap_registers {iterm} {
  set found {}
  set front [list [[[$iterm getInst] findITerm X] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[$master findMTerm GCLK] ne "NULL"} {
          lappend next [[[$load getInst] findITerm GCLK] getNet]
        } elseif {[$master findMTerm X] ne "NULL" && [[$load getMTerm] getName] eq "A"} {
          lappend next [[[$load getInst] findITerm X] getNet]
        } else {
          lappend found $load
        }
      }
    }
    set front $next
  }
  return $found
}

# a sample of a tap's registers, for its arrival
proc tap_sample {iterm} {
  set registers [tap_registers $iterm]
  set stride [expr {max(1, [llength $registers] / $::env(CLOCK_TAP_SAMPLE))}]
  set pins {}
  for {set i 0} {$i < [llength $registers]} {incr i $stride} {
    set load [lindex $registers $i]
    lappend pins [get_pins [string map {[ \\[ ] \\]} [[$load getInst] getName]]/[[$load getMTerm] getName]]
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

proc output_pin {net} {
  set driver [$net getFirstOutput]
  get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}

# tap attachment
# A deep tap, such as one under the lanes, would set the arrival of every
# tap if all hung on the branch ends. The arrival aimed at is the latest
# over the taps that hang well on their branch ends, which are those within
# CLOCK_DEEP_MARGIN of the median. Every later tap gets a leg from the
# latest branch higher up its column's path that reaches it in time, with a
# repeater at least every CLOCK_REPEATER_SPACING, which keeps the leg's wire
# off the branch.
proc attach_taps {} {
  global clock_taps column_paths block dbu clock_cells
  estimate_parasitics -placement
  set entries {}
  foreach tap $clock_taps {
    lassign $tap iterm column zone
    set pin [get_pins [[$iterm getInst] getName]/A]
    set input [get_property $pin arrival_max_rise]
    set latency [expr {[mean_arrival [tap_sample $iterm]] - $input}]
    lappend entries [list [expr {$input + $latency}] $latency $tap]
  }
  set reaches [lsort -real [lmap entry $entries {lindex $entry 0}]]
  set median [lindex $reaches [expr {[llength $reaches] / 2}]]
  set target 0.0
  foreach reach $reaches {
    if {$reach <= $median + $::env(CLOCK_DEEP_MARGIN)} {
      set target [expr {max($target, $reach)}]
    }
  }
  set moved 0
  foreach entry $entries {
    lassign $entry reach latency tap
    if {$reach <= $target} {
      continue
    }
    lassign $tap iterm column zone
    lassign [[$iterm getInst] getLocation] tap_x tap_y
    set chosen ""
    set earliest inf
    foreach net [lrange $column_paths($column) 0 end-1] {
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set distance [expr {(abs($driver_x - $tap_x) + abs($driver_y - $tap_y)) / double($dbu)}]
      set stages [expr {max(1, int(ceil($distance / $::env(CLOCK_REPEATER_SPACING))))}]
      set arrival [expr {[get_property [output_pin $net] arrival_max_rise] + $stages * $::env(CLOCK_LEG_STAGE) + $latency}]
      if {$arrival <= $target || $chosen eq ""} {
        if {$arrival <= $target || $arrival < $earliest} {
          set chosen [list $net $driver_x $driver_y $stages]
          set earliest $arrival
        }
      }
    }
    lassign $chosen net driver_x driver_y stages
    incr moved
    set input $net
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set x [expr {($driver_x + ($tap_x - $driver_x) * ($stage - 1) / double($stages)) / $dbu}]
      set y [expr {($driver_y + ($tap_y - $driver_y) * ($stage - 1) / double($stages)) / $dbu}]
      set input [clock_buffer clock_leg_${moved}_$stage $x $y $input]
    }
    $iterm disconnect
    $iterm connect $input
  }
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^clock_(branch|trunk|leg)_} [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {[llength [$output getITerms]] == 1} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
      }
    }
  }
  detailed_placement
  puts [format "tap attachment: median %.3f ns, aim %.3f ns, %d taps on legs from higher branches, %d branch buffers removed" $median $target $moved $removed]
}

# balance inside a tap
# Inside a tap a branch with light loads reaches its registers early. Every
# clock buffer or gate whose registers are earlier than the tap's latest
# tenth by more than CLOCK_TRIM_MARGIN gets the next smaller size, where that
# size still drives its load within the slew of its level, for up to
# CLOCK_TRIM_ROUNDS rounds. A cell below one that changed in a round waits
# for the next.
proc walk_tap {net depth parent} {
  upvar below below
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
    } elseif {[$master findMTerm X] ne "NULL" && [[$load getMTerm] getName] eq "A"} {
      set output [[$inst findITerm X] getNet]
    } else {
      lappend found $load
      continue
    }
    set registers [walk_tap $output [expr {$depth + 1}] [$inst getName]]
    dict set below [$inst getName] [list $inst $depth $parent $registers]
    lappend found {*}$registers
  }
  return $found
}

proc trim_taps {} {
  global clock_taps
  set smaller [dict create \
    sky130_fd_sc_hd__clkbuf_8 {sky130_fd_sc_hd__clkbuf_4 0.035 0.075} \
    sky130_fd_sc_hd__clkbuf_4 {sky130_fd_sc_hd__clkbuf_2 0.015 0.030} \
    sky130_fd_sc_hd__sdlclkp_4 {sky130_fd_sc_hd__sdlclkp_2 0.045 0.045}]
  set trimmed 0
  for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set changed {}
    foreach tap $clock_taps {
      set below [dict create]
      set tap_inst [[lindex $tap 0] getInst]
      set registers [walk_tap [[$tap_inst findITerm X] getNet] 1 [$tap_inst getName]]
      set arrival [dict create]
      foreach register $registers {
        set name [[$register getInst] getName]/[[$register getMTerm] getName]
        dict set arrival $name [get_property [get_pins [string map {[ \\[ ] \\]} $name]] arrival_max_rise]
      }
      set times [lsort -real [dict values $arrival]]
      set target [lindex $times [expr {int(0.9 * ([llength $times] - 1))}]]
      foreach name [lsort -command {apply {{a b} {upvar below below; expr {[lindex [dict get $below $a] 1] - [lindex [dict get $below $b] 1]}}}} [dict keys $below]] {
        lassign [dict get $below $name] inst depth parent cell_registers
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master] || [llength $cell_registers] == 0} {
          continue
        }
        set waiting 0
        set up $parent
        while {[dict exists $below $up]} {
          if {$up in $changed} {
            set waiting 1
            break
          }
          set up [lindex [dict get $below $up] 2]
        }
        if {$waiting} {
          continue
        }
        set total 0.0
        foreach register $cell_registers {
          set total [expr {$total + [dict get $arrival [[$register getInst] getName]/[[$register getMTerm] getName]]}]
        }
        if {$total / [llength $cell_registers] >= $target - $::env(CLOCK_TRIM_MARGIN)} {
          continue
        }
        set output [[$inst findITerm [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
        set loads {}
        set drives_registers 0
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            lappend loads [node_of $load]
            if {[[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
              set drives_registers 1
            }
          }
        }
        lassign [dict get $smaller $master] next leaf_capacity node_capacity
        if {[group_load $loads] > ($drives_registers ? $leaf_capacity : $node_capacity)} {
          continue
        }
        $inst swapMaster [[ord::get_db] findMaster $next]
        lappend changed $name
      }
    }
    puts "within-tap balance round $round: [llength $changed] cells made smaller"
    incr trimmed [llength $changed]
    if {[llength $changed] == 0} {
      break
    }
  }
  return $trimmed
}

# tap padding
# Each tap's arrival is the mean over a sample of its registers at the slow
# corner. Every tap that is earlier than the latest by more than half a pad
# gets one more pad cell at its input, until none is.
proc pad_taps {} {
  global clock_taps block
  set samples {}
  foreach tap $clock_taps {
    lappend samples [tap_sample [lindex $tap 0]]
  }
  set step $::env(CLOCK_PAD_STEP)
  set pads 0
  for {set round 1} {$round <= $::env(CLOCK_PAD_ROUNDS)} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    foreach pins $samples {
      lappend arrivals [mean_arrival $pins]
    }
    if {$round == 1} {
      set step $::env(CLOCK_PAD_STEP)
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts [format "tap padding round %d: tap arrivals %.3f to %.3f ns" $round $earliest $latest]
    if {[info exists ::env(CLOCK_DEBUG)] && $round == 1} {
      foreach tap $clock_taps arrival $arrivals pins $samples {
        puts [format "DEBUG tap %s %s %s arrival %.3f regs %d" [[[lindex $tap 0] getInst] getName] [lindex $tap 1] [lindex $tap 2] $arrival [llength $pins]]
        if {$arrival == $latest || $arrival == $earliest} {
          report_checks -to [lindex $pins 0] -path_delay max -format full_clock_expanded -fields {cap slew fanout} -digits 3
        }
      }
    }
    set added 0
    foreach tap $clock_taps arrival $arrivals {
      if {$latest - $arrival < $step} {
        continue
      }
      lassign $tap iterm column zone
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      incr pads
      insert_buffer -load_pins [get_pins [$inst getName]/A] -buffer_cell $::env(CLOCK_PAD_CELL) \
        -buffer_name clock_pad_$pads -net_name clock_pad_$pads -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
      [[$inst findITerm A] getNet] setSigType CLOCK
      incr added
    }
    if {$added == 0} {
      break
    }
  }
  return $pads
}
