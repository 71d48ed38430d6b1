# Detailed route

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/5_1_grt.odb

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# Bring clock leaf buffers that legalization left far from their sinks back to them, and route those nets again
# globally (see flow/eco_clock.tcl)
source flow/eco_common.tcl
set block [ord::get_db_block]
set cells [eco_cells $block]
grt_master_class CORE
global_route -start_incremental
set moved [eco_move_leaves $block $leaf_move_distance]
grt_master_class BLOCK
eco_place $block $cells
grt_master_class CORE
global_route -end_incremental
grt_master_class BLOCK
puts "route: $moved clock leaf buffers moved to their sinks"

detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 2 -output_maze $reports/5_2_maze.log -save_guide_updates -verbose 1
check_antennas

write_db $out/5_2_route.odb
