# Power grid: Metal1 rails, upright Metal4 straps, level Metal5 straps as supply pins
set stage_input $::env(OUT)/scan.odb
source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $supply_layer -starts_with POWER
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid tile -layer $supply_layer -width $supply_width -pitch $supply_pitch -offset $supply_offset \
  -extend_to_boundary
add_pdn_connect -grid tile -layers [list Metal1 $strap_layer]
add_pdn_connect -grid tile -layers [list $strap_layer $supply_layer]
pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
