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
lassign $core_margin margin_bottom margin_top margin_left margin_right
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]

# The core's height is found by bisection, so that its width follows the top's outline and the
# area is the core area asked for.
source flow/outline.tcl
proc core_width_for {height} {
  expr {[outline_tile_width [expr {$height + $::margin_y}]] - $::margin_x}
}
set low 100.0
set high 5000.0
for {set step 0} {$step < 60} {incr step} {
  set middle [expr {($low + $high) / 2}]
  if {[core_width_for $middle] * $middle < $core_area} { set low $middle } else { set high $middle }
}
set rows [expr {int(ceil($high / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
# A level whose outline is frozen keeps its rows and sites, whatever the cell area asks.
if {[info exists core_rows]} {
  puts [format "floorplan: the cell area asks for %d rows of %d sites; the frozen outline keeps %d of %d, %.1f%% used" \
    $rows $sites $core_rows $core_sites [expr {100.0 * $area / ($core_rows * $row_height * $core_sites * $site_width)}]]
  set rows $core_rows
  set sites $core_sites
}
if {$sites * $site_width > [core_width_for [expr {$rows * $row_height}]] + $site_width} {
  error "floorplan: $sites sites are wider than the top's outline allows"
}
initialize_floorplan -site $core_site -rows $rows -sites $sites -core_space $core_margin
puts [format "floorplan: cell area %.0f um2 with scan flops, core %.2f x %.2f um, %d rows of %d sites" \
  $area [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows $sites]

# tracks on the cells' grid
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
set_routing_layers -signal $signal_layers

# signal pins
# Every port goes on the edge that faces the spine (pin_edge), on the pin layers of the settings.
# Once the outline is fixed, the pins come from the assignment taken from a layout
# (scripts/pin_assignment.py) and must stay where they are. PINS_BY_RULE places them by rule again,
# to write a new assignment.
if {[info exists ::env(PINS_BY_RULE)] && $::env(PINS_BY_RULE)} {
  set signal_ports [lmap port [get_ports *] { get_name $port }]
  set_io_pin_constraint -pin_names $signal_ports -region $pin_edge:*
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
} else {
  source flow/pin_assignment.tcl
  place_assigned_pins flow/$design.pins
}

save_stage floorplan
