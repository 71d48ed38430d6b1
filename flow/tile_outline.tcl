# Tile outline

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and SRAM area
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: cells %.1f um2, SRAMs %.1f um2" $cell_area $sram_area]

# Size the core height for the starting utilization
# The row count is even so that the mirrored copy keeps its rails. The die width is a multiple of 0.432 um, which holds
# whole sites and whole M3 and M5 pitches, so that every copy in the cluster lands on track.
set core_area [expr {($cell_area + $sram_area) / ($utilization / 100.0)}]
set rows [expr {2 * int(round($core_area / $core_width / 0.54))}]
set core_height [expr {$rows * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: core %.3f x %.3f um, %d rows, die %.3f x %.3f um, utilization %.2f%%" \
  $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $kit/openRoad/make_tracks.tcl

write_db $out/2_2_outline.odb
