# Tile abstract and timing view

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set role [dict get {SS slow TT typical FF fast} $corner]
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "6_final"}]
read_db $out/$stage.odb

# Time the built tree on extracted wires, or the placed tile on estimated ones, with the SDC leaving out the port drivers
if {$stage eq "6_final"} {
  read_spef $out/6_final.spef
  set ::clock_tree_built 1
  read_sdc constraints/l2c_tile.func.sdc
} else {
  read_sdc constraints/l2c_tile.func.sdc
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Write the abstract once, from the slow session
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/l2c_tile.lef
}
write_timing_model -library_name l2c_tile_$role $out/l2c_tile_$role.lib
puts "views: l2c_tile_$role.lib written"
