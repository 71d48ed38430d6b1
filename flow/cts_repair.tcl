# Timing repair after the clock tree

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/4_1_tree.odb

# Estimate wires as the tree did
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_layers]} {
  set_wire_rc -signal -layers $signal_layers
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]

# Read the constraints against the tree's mean arrival
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
read_repair_constraints $design
estimate_parasitics -placement

# Repair slew on the reordered scan chains and the scan enable first
repair_design

# Repair setup, then hold with a margin for the flat analysis, at both corners
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement

# Report
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/4_cts.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/4_cts.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts.drv.rpt
puts [format "cts: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

write_db $out/4_cts.odb
