# Tile settings with the pins stated on the wrong edge

source flow/l2c_tile.settings.tcl
set pin_sides {* south}
