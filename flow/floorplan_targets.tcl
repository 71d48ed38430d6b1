# Floorplan targets

# Outline and channels
set target_utilization 56.0
set utilization_tolerance 1.0
set max_channel 10.0

# Routing layers
# Both levels route from M1. M8 and M9 carry only the cluster's power.
set target_top_layer(l2c_tile) M6
set target_top_layer(l2c_cluster) M7

# Pin edges
# Each row is a port pattern, its edge and the stretch of that edge it must lie in, as fractions of the edge's length
# from its west or south end. The first row that matches a port applies. A stretch named spine on the west or east
# edge means between the two rows of tiles, since the tiles block every horizontal layer above and below it.
# The tile's pins take the middle 120 um of its spine-facing edge, which is its north edge in its own frame.
set target_pins(l2c_tile,base) {
  *          north  {0.24 0.76}
}

# The clock and reset window is the channel between the two middle south tiles, about 2% of the edge.
set target_pins(l2c_cluster,base) {
  clk_l2     south  {0.49 0.51}
  rst_l2_n   south  {0.49 0.51}
  core_*     south  {0.25 0.75}
  hdir_*     west   spine
  ahb_*      west   spine
  scan_*     west   spine
  test_mode  west   spine
  clk_fab    west   spine
  rst_fab_n  west   spine
  mesh0_*    east   spine
  mesh1_*    east   spine
}

# The late change moves link 1 to the west third of the north edge and leaves every other pin where it was.
set target_pins(l2c_cluster,eco) [string map {"mesh1_*    east   spine" "mesh1_*    north  {0 0.3333}"} $target_pins(l2c_cluster,base)]

# Tile rows of the cluster
# The north row is mirrored about x, so that both rows face the spine with their ports.
set target_tile_orient {south R0 north MX}

# SRAMs of the tile, west to east
# The far row holds five facing pairs with the check pair at the centre, the left SRAM of each pair flipped so that
# both pin edges face the channel inside the pair. The tag and directory SRAMs face each other across the centre.
set target_far_row {fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x64 fakeram_256x64 fakeram_256x128 fakeram_256x128 fakeram_256x128 fakeram_256x128}
set target_far_row_orient {MY R0 MY R0 MY R0 MY R0 MY R0}
set target_port_row {tag dir}
set target_port_row_orient {MY R0}
