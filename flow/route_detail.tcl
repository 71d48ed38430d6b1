# Detailed route

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
set reports $out/reports
set from [expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "5_1_grt"}]
set to [expr {[info exists ::env(ROUTE_TO)] ? $::env(ROUTE_TO) : "5_2_route"}]
read_db $out/$from.odb

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/eco_common.tcl
set block [ord::get_db_block]

# Bring clock leaf buffers that legalization left far from their sinks back to them, and route those nets again
# globally (see flow/eco_clock.tcl)
if {$from eq "5_1_grt"} {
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
}

# Stop after a given pass when the route is split into parts
set options {}
if {[info exists ::env(ROUTE_END_ITER)]} {
  lappend options -droute_end_iter $::env(ROUTE_END_ITER)
}

# Route from the global routes, or go on with a part-routed layout
# A reloaded layout can leave a pin with no access point (DRT-1231). eco_route then strips the wires over that pin
# and routes again. The tile, written after four passes, stopped so on two scan enable pins in turn.
if {$from eq "5_1_grt"} {
  detailed_route -output_drc $reports/${to}_drc.rpt -drc_report_iter_step 2 -output_maze $reports/${to}_maze.log \
    -save_guide_updates -verbose 1 {*}$options
} else {
  # A first part that ended clean is not routed again: the router's pass 0 on a routed layout rips up and routes
  # every net afresh (run 030: 811 violations and 18 minutes into that pass, against none at the end of the first
  # part). The first part's final report is written only at its end, and is empty when it left no violation.
  set first_report $reports/${from}_drc.rpt
  if {![file exists $first_report]} {
    error "route: no final report $first_report of the first part"
  }
  if {[file size $first_report] == 0} {
    puts "route: $from left no violation (empty $first_report); no further detailed route"
  } else {
    set ::eco_route_rounds 20
    eco_route $block $reports/${to}_drc.rpt -drc_report_iter_step 2 {*}$options
  }
}
check_antennas

write_db $out/$to.odb
