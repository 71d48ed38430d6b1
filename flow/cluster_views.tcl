# Cluster abstract and timing view

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set role [dict get {SS slow TT typical FF fast} $corner]
read_db $out/6_final.odb
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write the abstract once, from the slow session
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/l2c_cluster.lef
}
write_timing_model -library_name l2c_cluster_$role $out/l2c_cluster_$role.lib
puts "views: l2c_cluster_$role.lib written"
