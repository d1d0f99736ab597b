# Tile, functional mode
set tile_mode func
set tile_period 8.316
source [file join [file dirname [info script]] tof3_tile.common.sdc]
