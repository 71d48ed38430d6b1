# Tile settings that start the tile at 58%

source flow/l2c_tile.settings.tcl
set utilization 58
