# Detailed route

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/5_1_grt.odb

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $reports/5_2_route_drc.rpt -output_maze $reports/5_2_maze.log -save_guide_updates -verbose 1
check_antennas

write_db $out/5_2_route.odb
