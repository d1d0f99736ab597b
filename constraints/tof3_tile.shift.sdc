# Tile, scan shift mode
set tile_mode shift
set tile_period 40.0
source [file join [file dirname [info script]] tof3_tile.common.sdc]
