# Floorplan: outline, rows, tracks and pins
source flow/load.tcl

# cell area once every flop has become its scan twin
set block [ord::get_db_block]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twins $name]} {
    set master [find_master [dict get $scan_twins $name]]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# outline
foreach lib [[ord::get_db] getLibs] {
  foreach candidate [$lib getSites] {
    if {[$candidate getName] eq $core_site} { set site $candidate }
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set core_area [expr {$area / $core_utilization}]
set rows [expr {int(ceil(sqrt($core_area * $core_aspect) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
initialize_floorplan -site $core_site -rows $rows -sites $sites -core_space $core_margin
puts [format "floorplan: cell area %.0f um2 with scan flops, core %.2f x %.2f um, %d rows of %d sites" \
  $area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites]

# tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers

# signal pins
# Release 1.0 placed every port by rule on the edge that faces the spine (pin_edge), on the pin
# layers of the settings. The tile has shipped, so the pins now come from the assignment taken from
# that layout and must stay where they are.
source flow/pin_assignment.tcl
place_assigned_pins flow/$design.pins

save_stage floorplan
