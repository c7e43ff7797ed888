source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $::env(SCAN_ENABLE_PORT)]
if {$scan_enable eq "NULL"} {
  error "no net $::env(SCAN_ENABLE_PORT)"
}

# plain flops to their scan twins
# Each scan flop takes SCD from its own Q until the chains are stitched by
# location after the first global placement. A flop then holds its value in
# shift, no pin floats, no tie cell is added and no net pulls flops together.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} [$master getName] -> drive]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__sdfxtp_$drive]
  if {$twin eq "NULL"} {
    error "no scan twin for [$master getName]"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK Q} {
    lappend nets [[$inst findITerm $pin] getNet]
  }
  lassign $nets data clock output
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_q]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm Q] connect $output
  [$flop findITerm SCD] connect $output
  [$flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped
}
global_connect

# what is left
set plain 0
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
    incr scan
  } elseif {[regexp {^sky130_fd_sc_hd__(df|dlx|dlr|edf)} $master]} {
    incr plain
  }
}
puts "scan: $swapped flops swapped, $scan scan flops, $plain other flops or latches"
if {$plain > 0} {
  error "$plain flops or latches have no scan twin"
}

run_hook scan_end
write_stage scan
