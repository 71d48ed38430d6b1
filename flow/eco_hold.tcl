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
# The global router builds its grid with the masters of grt_core_masters read as CORE (see flow/route_global.tcl)
grt_master_class CORE
global_route -start_incremental
grt_master_class BLOCK
if {[info exists ::env(ECO_SINKS)] && $::env(ECO_SINKS)} {
  source flow/eco_sinks.tcl
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Place the new and resized cells, holding the rest where they are, and strip the wires around them
eco_place $block $cells
lassign [eco_strip $block $cells $before] n_cells n_nets
puts "eco: $n_cells cells added or resized, $n_nets nets routed again"
# Bound the incremental route's overflow passes and let it end with overflow, which detailed routing then
# clears: on the cluster its maze passes over 850 new buffers had not ended after two hours (run 022).
grt_master_class CORE
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose
grt_master_class BLOCK
eco_route $block $reports/5_3_eco_drc.rpt

write_db $out/5_3_eco.odb
