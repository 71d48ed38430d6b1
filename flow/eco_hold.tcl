# Timing repair on the routed layout

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "5_2_route"}]
read_db $out/$from.odb
set block [ord::get_db_block]

# Time on the extracted wires of the routed layout at both corners
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
read_repair_constraints $design
source $kit/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/$from.spef
}
puts [format "eco: before, setup wns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/5_3_eco.hold_before.rpt

# Note the cells and each net's pins, to find what the repair touches
source flow/eco_common.tcl
set before [eco_net_pins $block]
set cells [eco_cells $block]

# Repair slew and load 10% inside the limits, because sign-off's own extraction read a scan input's slew 2.5%
# over the limit after this repair had met it (run 014); then setup, then hold with the flow's margin
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
# The global router builds its grid with the masters of grt_core_masters read as CORE (see flow/route_global.tcl).
# With eco_global_route full, the router is not told of the repairs as they are made; after them it routes every net
# that has no wires, with the other nets' wires as obstructions.
set full_route [expr {[info exists eco_global_route] && $eco_global_route eq "full"}]
if {!$full_route} {
  grt_master_class CORE
  global_route -start_incremental
  grt_master_class BLOCK
}
if {[info exists ::env(ECO_SINKS)] && $::env(ECO_SINKS)} {
  source flow/eco_sinks.tcl
}
# With eco_changed_wires placement, the nets that the repairs change are estimated from their placement, and every
# other net keeps its extracted wires; otherwise a changed net has no wires at all until it is routed (run 030: 1,055
# slew buffers, 773 resized and 680 hold buffers on such nets, which the repairs then read as met). The estimate
# comes after the sinks have moved, since moving them after it stopped the repair (EST-0104, inconsistent parasitics
# state); the nets that they left and joined are then estimated too.
if {[info exists eco_changed_wires] && $eco_changed_wires eq "placement"} {
  set_wire_rc -clock -layer M5
  if {[info exists signal_layers]} {
    set_wire_rc -signal -layers $signal_layers
  }
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$from.spef
  }
  if {[info exists eco_sink_nets]} {
    foreach name [dict keys $eco_sink_nets] {
      est::estimate_parasitic_net [get_nets $name]
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
puts [format "eco: repaired, setup wns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Place the new and resized cells, holding the rest where they are, and strip the wires around them
eco_place $block $cells
lassign [eco_strip $block $cells $before] n_cells n_nets
puts "eco: $n_cells cells added or resized, $n_nets nets routed again"
grt_master_class CORE
if {$full_route} {
  # With the settings and options of the global route stage. Its estimate of the wires for the critical nets replaces
  # the extracted ones, and nothing is timed after this.
  # With eco_route_afresh, every other net's wires come off too, and the layout is routed afresh
  if {[info exists eco_route_afresh] && $eco_route_afresh} {
    puts "eco: the wires of [eco_wires_off $block] more nets taken off"
  }
  global_route {*}[grt_settings] -congestion_report_file $reports/5_3_eco_congestion.rpt -verbose
} else {
  # Bound the incremental route's overflow passes and let it end with overflow, which detailed routing then clears
  global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
}
grt_master_class BLOCK

# Route in detail, in two parts where ECO_END_ITER says so (see eco_route_write in flow/eco_common.tcl)
eco_route_write $block $reports $out
