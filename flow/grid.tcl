# supply pins
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# block grid
# met5 straps run across the whole block, over the macros too, so that each
# crosses the macros' vertical met4 supply stripes and joins them by via4.
define_pdn_grid -name block -voltage_domains CORE -pins met5
add_pdn_stripe -grid block -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid block -layer met4 -width 1.6 -pitch 55.2 -offset 13.8
add_pdn_stripe -grid block -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid block -layers {met1 met4}
add_pdn_connect -grid block -layers {met4 met5}

# macros
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 2 -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# every supply pin reaches the straps
foreach net {VDD VSS} {
  if {![check_power_grid -net $net -floorplanning]} {
    error "$net has unconnected shapes"
  }
}
