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
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_stripe -grid cluster -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
# The kit's via rule puts V6 cuts closer than its deck allows, so pitch them apart.
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid cluster -layers {M7 M8}
# The kit's via rule puts V8 cuts closer than its deck allows, so pitch them apart.
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# Tiles join the M7 straps at their M6 supply pins
# The spine's outer rails lie exactly at the row keep-out, so a grid halo as wide as the keep-out cuts the M5 straps
# short of them and leaves those rails with almost no vias. Half of it keeps them fed.
set grid_halo [expr {$halo / 2}]
define_pdn_grid -name tiles -macro -cells l2c_tile -voltage_domains CORE -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/2_floorplan.odb
