lassign $argv out views tech_lef sdc
set sources [lrange $argv 4 end]
set macros {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set_thread_count 4

# libraries: approved cells at the slow corner, macros last
read_liberty $views/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro $macros {
  read_liberty $views/${macro}_TT_1p8V_25C.lib
}
read_lef $tech_lef
read_lef $views/sky130_fd_sc_hd_restricted.lef
foreach macro $macros {
  read_lef $views/$macro.lef
}

# Every flop is a plain dfxtp until the scan swap, and hold, probe, spare and diode cells are left to layout.
set_dont_use {
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfr*
  sky130_fd_sc_hd__dfs*
  sky130_fd_sc_hd__dfxbp*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__diode*
}

# registers as written
set_reset_inputs {rst_n ring_rst_n}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tideway_hog {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Layout loses time to wires, repair and on-chip variation that the estimate misses, so synthesis aims
# at a late derate 5% above the constraints'.
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -net_delay 1.10

# instantiated clock gates stay, even where their enable is constant
set gates [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1"]
if {[llength $gates]} {
  set_dont_touch $gates
}

synthesize -effort high -stages $out/stages

write_netlist $out/tideway_hog.v
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types > $out/limits.txt
