set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_master sky130_sram_1kbyte_1rw1r_32x256_8
set line_master sky130_sram_2kbyte_1rw1r_32x512_8

# edge spans from the macros
set line_left [[[find_macro u_linebuf/u_lb0/u_macro $line_master] getBBox] xMin]
set line_right [[[find_macro u_linebuf/u_lb1/u_macro $line_master] getBBox] xMax]
set gap_left [[[find_macro u_slot_b/u_bank2/u_sram/u_macro $bank_master] getBBox] xMax]
set gap_right [[[find_macro u_slot_b/u_bank3/u_sram/u_macro $bank_master] getBBox] xMin]
set band_bottom [[[find_macro u_slot_b/u_bank0/u_sram/u_macro $bank_master] getBBox] yMax]
set band_top [[[find_macro u_slot_a/u_bank0/u_sram/u_macro $bank_master] getBBox] yMin]

set sides [list \
  top    {pix_*} $line_left $line_right \
  bottom {hist_*} $gap_left $gap_right \
  left   {clk rst_n ring_clk ring_rst_n ring_in_* scan_*} $band_bottom $band_top \
  right  {ring_out_*} $band_bottom $band_top]

# ports by name
set placed {}
foreach {side patterns low high} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {[llength $names] == 0} {
    error "no port for the $side edge"
  }
  set low [expr {$low / double($dbu)}]
  set high [expr {$high / double($dbu)}]
  set_io_pin_constraint -pin_names $names -region $side:$low-$high
  puts [format "pins: %d on the %s edge from %.1f to %.1f um" [llength $names] $side $low $high]
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge"
  }
}

place_pins -hor_layers $::env(PIN_HOR_LAYER) -ver_layers $::env(PIN_VER_LAYER)
