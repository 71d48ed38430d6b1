# Tile with an SRAM between two rows

# Find the first data SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set sram $inst
    break
  }
}

# Raise it by 24 nm, which leaves it between rows
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [$box xMin] [expr {[$box yMin] + 24}]
$sram setPlacementStatus LOCKED
