# Tile with a check SRAM pushed past the core

# Find the first check SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram $inst
    break
  }
}

# Move it half its width over the east edge
set core [$block getCoreArea]
set box [$sram getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [expr {[$core xMax] - [$box getDX] / 2}] [$box yMin]
$sram setPlacementStatus LOCKED
