# Cluster outline

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Size the die from the tile's outline
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] == 0 || [llength $tiles] % 2} {
  error "outline: found [llength $tiles] l2c_tile instances"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
set columns [expr {[llength $tiles] / 2}]
set die_width [expr {2 * $edge_margin + $columns * $tile_width + ($columns - 1) * $channel}]
set die_height [expr {2 * $row_margin + 2 * $tile_height + $spine}]
puts [format "outline: %d tiles of %.3f x %.3f um, die %.3f x %.3f um" [llength $tiles] $tile_width $tile_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $kit/openRoad/make_tracks.tcl

write_db $out/2_2_outline.odb
