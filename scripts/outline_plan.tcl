# Die of the top for a tile cell area and outline settings, by the formula of flow/outline.tcl
#
# tclsh scripts/outline_plan.tcl CELL_AREA [name=value ...]
# CELL_AREA is the tile's cell area with scan flops (the tile floorplan log). The names are
# those of flow/outline.tcl without the prefix (margin, west_gap, channel, tile_gap, east_room,
# spine). It also stacks the memory column as the top floorplan does, and prints how far the
# input section reaches above the spine and the empty column's share of the die. The tile's margins, utilization, rows and sites are those of flow/tof3_tile.tcl, and
# the top's rounding that of flow/top/floorplan.tcl, so the figures match the floorplans.

if {![info exists env(PLATFORM_DIR)]} {
  set env(PLATFORM_DIR) /opt/orfs/flow/platforms/ihp-sg13g2
}
source flow/outline.tcl
set cell_area [lindex $argv 0]
foreach setting [lrange $argv 1 end] {
  lassign [split $setting =] name value
  if {$name eq "reach_below"} { set reach_below $value; continue }
  if {![info exists ::outline_$name]} { error "outline_plan: no setting $name" }
  set ::outline_$name $value
}

# tile
set core_utilization 0.58
set core_margin {3.78 3.78 2.4 2.4}
set site_width 0.48
set row_height 3.78
lassign $core_margin margin_bottom margin_top margin_left margin_right
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]
set core_area [expr {$cell_area / $core_utilization}]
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
set tile_width [expr {$sites * $site_width + $margin_x}]
set tile_height [expr {$rows * $row_height + $margin_y}]

# top
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }
set column_width [outline_column_width]
set quad_width [expr {2 * $tile_width + $outline_tile_gap}]
set least_height [expr {2 * $tile_height + $outline_spine}]
set least_width [expr {$outline_west_gap + $column_width + $outline_channel + $quad_width + $outline_east_room}]
set core_height [snap_up [expr {max($least_height, ($least_width + 2 * $outline_margin) / $outline_aspect \
  - 2 * $outline_margin)}] $row_height]
set die_height [expr {$core_height + 2 * $outline_margin}]
set die_width [expr {round($outline_aspect * $die_height * 100) / 100.0}]

# memory column, as placed by flow/top/floorplan.tcl
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc sram_height {name} {
  set channel [open $::env(PLATFORM_DIR)/lef/$name.lef]
  set text [read $channel]
  close $channel
  regexp "MACRO $name\\s.*?SIZE\\s+\[0-9.\]+\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> height
  return $height
}
set bank_height [sram_height [lindex $outline_srams 0]]
set table_height [sram_height [lindex $outline_srams 1]]
set input_extra 30.0
set input_extra_below [expr {[info exists reach_below] ? $reach_below : 60.0}]
set strip 92.0
set lane_gap [expr {2 * $row_height}]
set core_bottom $outline_margin
set core_top [expr {$core_bottom + $core_height}]
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$core_top - $tile_height}]
set upper_height [expr {2 * ($bank_height + $strip + $table_height + $lane_gap) + $row_height}]
set cursor [expr {min($spine_top + $input_extra + $upper_height, $core_top)}]
set upper_top $cursor
foreach lane {2 1} {
  set bank_y [expr {$core_bottom + [snap_down [expr {$cursor - $bank_height - $core_bottom}] $row_height]}]
  set table_y [expr {$core_bottom + [snap_down [expr {$bank_y - $strip - $table_height - $core_bottom}] $row_height]}]
  set cursor [expr {$table_y - $lane_gap}]
}
set reach_above [expr {$cursor + $lane_gap - $spine_top}]
set bank_y [expr {$core_bottom + [snap_down [expr {$spine_bottom - $input_extra_below - $bank_height - $core_bottom}] $row_height]}]
set lower_bottom [expr {$core_bottom + [snap_down [expr {$bank_y - $strip - $table_height - $core_bottom}] $row_height]}]
set empty [expr {$column_width * ($lower_bottom - $core_bottom + $core_top - $upper_top)}]
set die [expr {$die_width * $die_height}]
puts [format "tile %.2f x %.2f um, top %.2f x %.2f um, %.3f mm2, reach above the spine %.2f um, empty %.1f%%" \
  $tile_width $tile_height $die_width $die_height [expr {$die / 1e6}] $reach_above [expr {100 * $empty / $die}]]
