# Clock leaves on the routed layout: bring each leaf buffer back to its sinks
#
# The tree builder places some leaf buffers of gated branches over an SRAM, and legalization then moves them
# to the SRAM's edge, up to 85 um from their registers. At TT the long leaf wire gave clock pin slews up to
# 104 ps (run 014). Each leaf buffer that stands more than leaf_move_distance from the centre of its sinks
# moves there, with the branch's dummy loads; legalization then places it in the rows nearest to that centre,
# and only the nets on and beside the moved cells are routed again. The layout is then extracted for the
# timing ECO that follows.

source flow/platform.tcl
source $::env(SETTINGS)
source flow/eco_common.tcl
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/5_2_route.odb
set block [ord::get_db_block]
set before [eco_net_pins $block]
set cells [eco_cells $block]


set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
global_route -start_incremental
set moved [eco_move_leaves $block $leaf_move_distance]
eco_place $block $cells
lassign [eco_strip $block $cells $before] n_cells n_nets
puts "eco_clock: $moved leaf buffers moved, $n_cells cells placed again, $n_nets nets routed again"
global_route -end_incremental
# Legalization can put a moved buffer back where it stood: so went all 24 of the tile's, 19 of whose sinks' centres
# lie over an SRAM (run 032). With no cell changed and no net stripped the routed layout stands as it is, since the
# router's first pass on a reloaded routed layout rips up and routes every net again (about two hours with its
# DRT-1231 rounds, run 028).
if {$n_cells > 0 || $n_nets > 0} {
  eco_route $block $reports/5_2_leaf_drc.rpt
} else {
  puts "eco_clock: no cell changed and no net stripped; the routed layout is not routed again"
}
check_antennas
write_db $out/5_2_leaf.odb

# Extract after writing, because extraction drops the router's patches
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/5_2_leaf.spef
