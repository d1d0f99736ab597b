# Empty change on the tile: the stage must return the released layout unchanged
ECO_LEVEL := tile
ECO_KIND := metal-only
