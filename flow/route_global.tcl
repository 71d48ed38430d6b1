# Global route

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
read_repair_constraints $design
source $kit/setRC.tcl
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Route on M2 up to the level's top layer, clocks from M4
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
source flow/eco_common.tcl
set grt_options [grt_settings]
grt_master_class CORE
global_route {*}$grt_options -congestion_report_file $reports/5_1_congestion.rpt -verbose
grt_master_class BLOCK

# Repair, then route the changes. With grt_repair_wires placement, the repairs read estimated wires and the
# changes are routed once at the end: on the cluster, repairing on the global routes re-ran the router's overflow
# iterations for each inserted buffer, and had not ended after an hour. With grt_repair_wires routes, the repairs
# read the global routes as they stand, and only the nets that legalization then moves are routed again. Routing
# the whole cluster again instead put link 1's repaired legs on M2 (up to 120 um of a 121 um segment, at 46
# ohm/um against M6's 12) and left setup at -64.9 ps where the repair had met it (run 023).
set repair_wires [expr {[info exists grt_repair_wires] ? $grt_repair_wires : "incremental"}]
if {$repair_wires eq "placement"} {
  write_db $out/5_1_grt_raw.odb
  set_wire_rc -clock -layer M5
  if {[info exists signal_layers]} {
    set_wire_rc -signal -layers $signal_layers
  }
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
if {$repair_wires ne "routes"} {
  global_route -start_incremental
}
repair_design
set setup_options [expr {[info exists grt_setup_options] ? $grt_setup_options : {}}]
repair_timing -setup -skip_pin_swap {*}$setup_options
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
if {$repair_wires eq "routes"} {
  global_route -start_incremental
}
detailed_placement
global_connect
if {$repair_wires eq "routes"} {
  grt_master_class CORE
  global_route -end_incremental {*}$grt_options -allow_congestion -congestion_report_file $reports/5_1_congestion_repair.rpt -verbose
  grt_master_class BLOCK
} else {
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
}

# Repair antennas by the technology's rules
repair_antennas
check_antennas

# Report
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/5_1_grt.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/5_1_grt.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt.drv.rpt
puts [format "grt: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

write_db $out/5_1_grt.odb
