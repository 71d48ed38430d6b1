# Placement repair and legalization

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/3_2_stitch.odb
read_sdc constraints/$design.func.sdc

# Free scan_en, which sign-off holds per mode, so that its net to every scan flop is buffered like any other
unset_case_analysis [get_ports scan_en]

# Estimate wires as the global placement did
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_layers]} {
  set_wire_rc -signal -layers $signal_layers
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
estimate_parasitics -placement

# Buffer the ports and repair slew, load and fanout, with test_mode free so that its net is buffered too
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design

# Hold test_mode again for timing, since its reset bypass is no functional path
set_case_analysis 0 [get_ports test_mode]

# Repair setup on the placed wires
repair_timing -setup -skip_pin_swap

# Repair the design rules again, because timing repair removes buffers and can leave long wires behind
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# Legalize
detailed_placement

# Join the supply pins of the buffers that repair added, which came after the power grid's global connection
global_connect

# Drop placement regions once their cells are legal
# check_placement fails on a region in this OpenROAD (a vector range error), and the cells have their places by now.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  puts "place: dropping region [$region getName]"
  odb::dbRegion_destroy $region
}
check_placement -verbose
estimate_parasitics -placement

# Report at the slow corner
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/3_place.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/3_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place.drv.rpt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
puts [format "place: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
report_design_area
report_cell_usage

# Count cells and the SLVT share, leaving out taps and end caps
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max(1, $cells)}]]

write_db $out/3_place.odb
