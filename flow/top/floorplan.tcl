# tof3_top floorplan: memory column, vertical channel, tile quad and spine

source flow/top/load.tcl
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {int(round($value * $::dbu))} }

# macros by query
set bank_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_512x64_c2_bm_bist
set banks {}
set tables {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master} { lappend banks [$inst getName] }
    if {$master eq $table_master} { lappend tables [$inst getName] }
}
# Lanes are numbered in the order of their instance names (the generate index).
set banks [lsort -dictionary $banks]
set tables [lsort -dictionary $tables]
set lanes [llength $banks]
if {$lanes == 0 || $lanes != [llength $tables]} {
    error "floorplan: found [llength $banks] banks and [llength $tables] tables"
}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
foreach name $tiles {
    if {[$block findInst $name] eq "NULL"} { error "floorplan: no instance $name" }
}

set bank [[$block findInst [lindex $banks 0]] getMaster]
set table [[$block findInst [lindex $tables 0]] getMaster]
set tile [[$block findInst u_tile0] getMaster]
set bank_width [microns [$bank getWidth]]
set bank_height [microns [$bank getHeight]]
set table_width [microns [$table getWidth]]
set table_height [microns [$table getHeight]]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set column_width [expr {max($bank_width, $table_width)}]

# site grid
foreach library [[ord::get_db] getLibs] {
    if {[$library findSite CoreSite] ne "NULL"} { set site [$library findSite CoreSite] }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# outline
# The quad sets both sides: its height with the spine, and its width with the memory column, the
# channels on either side of the column and a narrow strip east of the quad (flow/outline.tcl). The
# tile's aspect makes both bind, so rounding alone decides which side grows. Extra width goes to
# the east channel, which carries most wires between the lane strips and the spine, and extra
# height to the spine. The west gap lets the wires of the lanes' west ends go round the column.
source flow/outline.tcl
set margin $outline_margin
set least_spine $outline_spine
set least_channel $outline_channel
set west_gap $outline_west_gap
set tile_gap $outline_tile_gap
set east_room $outline_east_room
set aspect $outline_aspect
set quad_width [expr {2 * $tile_width + $tile_gap}]
set least_height [expr {2 * $tile_height + $least_spine}]
set least_width [expr {$west_gap + $column_width + $least_channel + $quad_width + $east_room}]
set core_height [snap_up [expr {max($least_height, ($least_width + 2 * $margin) / $aspect - 2 * $margin)}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {round($aspect * $die_height * 100) / 100.0}]
set core_width [snap_down [expr {$die_width - 2 * $margin}] $site_width]
set channel [snap_down [expr {$core_width - $west_gap - $column_width - $quad_width - $east_room}] $site_width]
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set spine_bottom [expr {$core_bottom + $tile_height}]
set spine_top [expr {$core_top - $tile_height}]

# tile quad
# North tiles stand upright with their pins on the south edge, facing the spine. The south tiles
# are mirrored so that their pins face it from below.
set column_left [expr {$core_left + $west_gap}]
set quad_left [expr {$column_left + $column_width + $channel}]
set quad_left [expr {$core_left + [snap_up [expr {$quad_left - $core_left}] $site_width]}]
set east_left [expr {$quad_left + $tile_width + $tile_gap}]
place_macro -macro_name u_tile0 -location [list $quad_left [expr {$core_top - $tile_height}]] -orientation R0
place_macro -macro_name u_tile1 -location [list $east_left [expr {$core_top - $tile_height}]] -orientation R0
place_macro -macro_name u_tile2 -location [list $quad_left $core_bottom] -orientation MX
place_macro -macro_name u_tile3 -location [list $east_left $core_bottom] -orientation MX
set quad_right [expr {$east_left + $tile_width}]

# memory column
# Each lane is a bank with its pins down, a strip for the lane's capture flops and codes, and a
# table mirrored so that its pins face up into the same strip. The upper lanes stack up from the
# spine, or down from the core's top edge where they would not fit, and the lower lanes stack down
# from the spine. Between them lie the input stage and the merge.
# The input section reaches past the spine at both ends. It is the only way east for its own wires
# and for those of the lane strips to the input stage, merge and register file, which must turn
# round the banks' east ends, and at the spine's height it overflowed there. The column has room to
# spare above and below the lanes.
set input_extra 30.0
# Below the spine it reaches further, so that lane 0 takes up part of the column's spare height.
set input_extra_below 60.0
# Every wire of a strip leaves through its east end, which at 72 um overflowed once the tree was in.
set strip 92.0
set lane_gap [expr {2 * $row_height}]
set lane_height [expr {$bank_height + $strip + $table_height}]
proc place_lane {lane top} {
    global banks tables bank_height table_height strip core_bottom row_height column_left
    set bank_y [expr {$core_bottom + [snap_down [expr {$top - $bank_height - $core_bottom}] $row_height]}]
    set table_y [expr {$core_bottom + [snap_down [expr {$bank_y - $strip - $table_height - $core_bottom}] $row_height]}]
    place_macro -macro_name [lindex $banks $lane] -location [list $column_left $bank_y] -orientation R0
    place_macro -macro_name [lindex $tables $lane] -location [list $column_left $table_y] -orientation MX
    return $table_y
}
set upper_first [expr {$lanes / 2}]
set upper_lanes [expr {$lanes - $upper_first}]
set upper_height [expr {$upper_lanes * ($lane_height + $lane_gap) + $row_height}]
set cursor [expr {min($spine_top + $input_extra + $upper_height, $core_top)}]
set upper_top $cursor
for {set lane [expr {$lanes - 1}]} {$lane >= $upper_first} {incr lane -1} {
    set cursor [expr {[place_lane $lane $cursor] - $lane_gap}]
}
set input_top [expr {$cursor + $lane_gap}]
if {$input_top - $spine_top < $input_extra} {
    error [format "floorplan: the upper lanes leave the input section %.2f um above the spine, under %.2f" \
        [expr {$input_top - $spine_top}] $input_extra]
}
set input_bottom [expr {$spine_bottom - $input_extra_below}]
set cursor $input_bottom
for {set lane [expr {$upper_first - 1}]} {$lane >= 0} {incr lane -1} {
    set cursor [expr {[place_lane $lane $cursor] - $lane_gap}]
}
set lower_bottom [expr {$cursor + $lane_gap}]
if {$lower_bottom < $core_bottom} {
    error [format "floorplan: lane 0 reaches %.2f um below the core" [expr {$core_bottom - $lower_bottom}]]
}
set column_right [expr {$column_left + $column_width}]
if {$input_top - $input_bottom < 150.0} {
    error "floorplan: only [expr {$input_top - $input_bottom}] um between the lanes for the input stage and merge"
}
foreach name [concat $tiles $banks $tables] {
    [$block findInst $name] setPlacementStatus FIRM
}

# rows around the macros
# A small halo keeps the strips' capture flops right beside the SRAM pins. It is 4 um above and
# below, because the n-well of a flipped row 2 um from an SRAM's edge comes within 1.8 um of the
# SRAM's own well (NW.b1), and filler cells go into those rows too.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0

# Metal2 to Metal4 over the macros
# The SRAMs' own obstructions leave gaps on these layers, and the tile's view shows only its
# supply straps. Close them over each whole macro but for a micron along its pin edge, so that the
# router keeps to the strips, the channel and the spine.
foreach name [concat $banks $tables $tiles] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {[$inst getOrient] eq "R0"} {
        set y1 [expr {$y1 + [to_dbu 1.0]}]
    } else {
        set y2 [expr {$y2 - [to_dbu 1.0]}]
    }
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $y1 [$box xMax] $y2
    }
}

# placement blockages
# The column above and below the lanes stays empty. Logic spread there by the placer would put
# its wires through the lanes' bands, which only the channels can cross.
odb::dbBlockage_create $block [to_dbu $core_left] [to_dbu $upper_top] [to_dbu $column_right] [to_dbu $core_top]
if {$lower_bottom > $core_bottom} {
    odb::dbBlockage_create $block [to_dbu $core_left] [to_dbu $core_bottom] [to_dbu $column_right] [to_dbu $lower_bottom]
}

# The channels beside the column and the gaps between tiles are for wires. The placer keeps logic
# out of them, but repair may still put buffers there. The channels stay open where the spine
# crosses them.
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    $blockage setSoft
}

soft_blockage $core_left $lower_bottom $column_left $input_bottom
soft_blockage $core_left $input_top $column_left $upper_top
soft_blockage $column_right $core_bottom $quad_left $spine_bottom
soft_blockage $column_right $spine_top $quad_left $core_top
soft_blockage [expr {$quad_left + $tile_width}] $core_bottom $east_left $spine_bottom
soft_blockage [expr {$quad_left + $tile_width}] $spine_top $east_left $core_top
soft_blockage $quad_right $core_bottom $core_right $spine_bottom
soft_blockage $quad_right $spine_top $core_right $core_top

# The strips' wires turn into the channel at the input section's east corners. Cells are kept out
# of a square at each corner, so that the tracks that their own wires would take stay free.
set corner_bay 70.0
foreach {y1 y2} [list $input_bottom [expr {$input_bottom + $corner_bay}] [expr {$input_top - $corner_bay}] $input_top] {
    odb::dbBlockage_create $block [to_dbu [expr {$column_right - $corner_bay}]] [to_dbu $y1] \
        [to_dbu $column_right] [to_dbu $y2]
}

# pins
# Inputs enter the west edge between the lanes, where the input stage sits, and results leave the
# east edge at the spine. The register port comes down the east channel from the north edge. Clock,
# resets and scan are on the south edge below the centre of the quad, with clk in the middle. Once
# the outline is fixed, the pins come from the assignment taken from a layout and must stay where
# they are. PINS_BY_RULE places them by these rules again, to write a new assignment.
if {[info exists ::env(PINS_BY_RULE)] && $::env(PINS_BY_RULE)} {
    set pin_clearance 5.0
    set west_pins [get_ports {cl_valid[*] cl_data[*] cl_first vx_valid[*] vx_data[*] vx_first}]
    set east_pins [get_ports {res_valid res_data[*]}]
    set north_pins [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*] cfg_clk cfg_rst_n}]
    set south_pins [get_ports {rst_n scan_en test_mode scan_in[*] scan_out[*]}]
    proc port_names {ports} { lmap port $ports { get_full_name $port } }
    set quad_middle [expr {($quad_left + $quad_right) / 2}]
    set_io_pin_constraint -pin_names [port_names $west_pins] \
        -region left:[expr {$input_bottom + $pin_clearance}]-[expr {$input_top - $pin_clearance}]
    set_io_pin_constraint -pin_names [port_names $east_pins] \
        -region right:[expr {$spine_bottom + $pin_clearance}]-[expr {$spine_top - $pin_clearance}]
    set_io_pin_constraint -pin_names [port_names $north_pins] \
        -region top:[expr {$column_right + $pin_clearance}]-[expr {$quad_left - $pin_clearance}]
    set_io_pin_constraint -pin_names [port_names $south_pins] \
        -region bottom:[expr {$quad_middle - 150.0}]-[expr {$quad_middle + 150.0}]
    place_pin -pin_name clk -layer Metal4 -location [list $quad_middle 0.5] -pin_size {0.4 1.0} -force_to_die_boundary
    place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}
} else {
    source flow/pin_assignment.tcl
    place_assigned_pins flow/top/tof3_top.pins
}

# figures for the floorplan record
set figures [open $reports/floorplan.txt w]
puts $figures "die_um $die_width $die_height"
puts $figures "core_um $core_width $core_height"
puts $figures "quad_um $quad_left $quad_right"
puts $figures "spine_um $spine_bottom $spine_top"
puts $figures "channel_um $column_right $quad_left"
puts $figures "east_room_um [expr {$core_right - $quad_right}]"
puts $figures "input_section_um $input_bottom $input_top"
puts $figures "empty_below_um $core_bottom $lower_bottom"
puts $figures "empty_above_um $upper_top $core_top"
foreach name [concat $tiles $banks $tables] {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    puts $figures "macro $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $figures

save_stage floorplan
