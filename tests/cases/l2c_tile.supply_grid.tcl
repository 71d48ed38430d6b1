# Tile with the VSS straps on M5 removed

# Delete every M5 shape of VSS, which leaves its rails without a path to the M6 pins
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
      odb::dbSBox_destroy $box
    }
  }
}
