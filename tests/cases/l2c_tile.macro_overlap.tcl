# Tile with the tag SRAM inside the keep-out of the directory SRAM

# Find both port row SRAMs
set tag [$block findInst u_tag/u_array.u_macro]
set directory [$block findInst u_dir/u_array.u_macro]

# Butt the tag SRAM against the west side of the directory SRAM
$tag setPlacementStatus PLACED
$tag setLocation [expr {[[$directory getBBox] xMin] - [[$tag getBBox] getDX]}] [[$tag getBBox] yMin]
$tag setPlacementStatus LOCKED
