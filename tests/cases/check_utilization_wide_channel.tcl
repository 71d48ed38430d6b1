# Cluster with 12 um between tiles 0 and 1

# Move tiles 1 to 3 east, keeping the other channels of the south row
set block [ord::get_db_block]
set shift [expr {round(2.064 * [$block getDbUnitsPerMicron])}]
foreach index {1 2 3} {
  set tile [$block findInst "g_tile\\\[$index\\\].u_tile"]
  lassign [$tile getLocation] x y
  $tile setPlacementStatus PLACED
  $tile setLocation [expr {$x + $shift}] $y
  puts "utilization fault: [$tile getName] moved 2.064 um east"
}
