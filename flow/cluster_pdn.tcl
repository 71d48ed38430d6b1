# Cluster power grid

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_4_pins.odb

# The kit gives M8 and M9 no resistance, which stops the grid analysis, so take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and straps as in the tile, then M7 over everything and M8 and M9 for the bumps
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 9.712 -pitch 20.0 -offset 5.0

# Centre an M7 pair on each tile's middle, where the analysis draws a tile's current from its M6 pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} {
    set box [$inst getBBox]
    lappend tile_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set tile_x [lsort -real -unique $tile_x]
set m7_first [expr {[lindex $tile_x 0] - $m7_pair / 2.0 - $core_x}]
set m7_offset [expr {$m7_first - floor($m7_first / $m7_pitch) * $m7_pitch}]
set m7_spacing [expr {$m7_pair - $m7_width}]
puts [format "pdn: M7 pairs every %.3f um from %.3f um, tile centres at %s" $m7_pitch $m7_offset $tile_x]
add_pdn_stripe -grid cluster -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid cluster -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid cluster -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# The kit's via rule puts V6 cuts closer than its deck allows (45 nm), so pitch them apart. A pitch of 78 nm still
# fits seven columns under a wide M7 strap, where 340 nm fitted two, and the tiles' pins take all their current
# through these vias.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.078 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
# The kit's via rule puts V8 cuts closer than its deck allows, so pitch them apart.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps at their M6 supply pins
# The spine's outer rails lie exactly at the row keep-out, so a grid halo as wide as the keep-out cuts the M5 straps
# short of them and leaves those rails with almost no vias. Half of it keeps them fed.
set grid_halo [expr {$halo / 2}]
define_pdn_grid -name tiles -macro -cells l2c_tile -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Check that a VDD and a VSS strap lie about half a pair from every tile's centre
proc m7_centres {net_name} {
  global block dbu
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return [lsort -real -unique $centres]
}
foreach net {VDD VSS} {
  set centres [m7_centres $net]
  foreach x $tile_x {
    set nearest 1e9
    foreach centre $centres {
      set nearest [expr {min($nearest, abs($centre - $x))}]
    }
    if {$nearest > $m7_pair / 2.0 + 0.05} {
      error [format "pdn: nearest %s M7 strap lies %.3f um from the tile centre at %.3f um" $net $nearest $x]
    }
    puts [format "pdn: %s M7 strap %.3f um from the tile centre at %.3f um" $net $nearest $x]
  }
}

write_db $out/2_floorplan.odb
