# Tile with an SRAM that detailed placement may move

# Free the directory SRAM
[$block findInst u_dir/u_array.u_macro] setPlacementStatus PLACED
