# Sizes of the top's outline, which the tile's floorplan reads too

# The top is 1.3 times as wide as it is high. Its height is two tiles and the spine, and its width
# the west gap, the memory column, the vertical channel, two tiles with their gap and a narrow east
# strip. The tile's aspect is chosen so that both sides bind at once.
set outline_aspect 1.3
set outline_margin 22.68
set outline_west_gap 80.0
set outline_channel 210.0
set outline_tile_gap 20.0
set outline_east_room 10.0

# The spine carries the broadcast, vertex, gather and result wires west to east. Its height comes
# from the three-lane global-route trial recorded with the top's placement runs.
set outline_spine 245.0

# memory column: the widest SRAM of the lanes, read from the kit's abstracts
set outline_srams {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
proc outline_column_width {} {
    set widest 0.0
    foreach name $::outline_srams {
        set channel [open $::env(PLATFORM_DIR)/lef/$name.lef]
        set text [read $channel]
        close $channel
        if {![regexp "MACRO $name\\s.*?SIZE\\s+(\[0-9.\]+)\\s+BY" $text -> width]} {
            error "outline: no SIZE for $name in its abstract"
        }
        set widest [expr {max($widest, $width)}]
    }
    return $widest
}

# Tile width for a tile height, once both sides of the top bind:
#   2 margin + west gap + column + channel + 2 width + tile gap + east room
#     = aspect * (2 margin + 2 height + spine)
proc outline_tile_width {height} {
    set fixed [expr {$::outline_west_gap + [outline_column_width] + $::outline_channel \
        + $::outline_tile_gap + $::outline_east_room}]
    expr {($::outline_aspect * (2 * $::outline_margin + 2 * $height + $::outline_spine) \
        - 2 * $::outline_margin - $fixed) / 2}
}
