# Tile, functional timing for the layout flow
# The scan controls stay free, so placement and repair also see the scan enable's
# buffer tree and the shift paths, which the two sign-off modes hold constant.
set tile_mode flow
set tile_period 8.316
source [file join [file dirname [info script]] tof3_tile.common.sdc]
