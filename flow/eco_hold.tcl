# Timing repair on the routed layout

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
read_db $out/5_2_route.odb
set block [ord::get_db_block]

# Time on the extracted wires of the routed layout at both corners
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
source $kit/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $out/5_2_route.spef
}
puts [format "eco: before, setup wns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $reports/5_3_eco.hold_before.rpt

# Note each net's pins, to find the nets that the repair touches
proc net_pins {} {
  global block
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set before [net_pins]

# Repair setup, then hold with the flow's margin
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap

# Place the new and resized cells, holding the rest where they are
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Strip the wires of every touched net, and of every net on a cell beside a new or resized one
# The router can find no access to a pin beside a newly placed cell while that pin's old wire stays.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed [$inst getBBox]
  }
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {2 * $dbu}]
set after [net_pins]
set stripped {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    dict set stripped $name 1
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  foreach near $changed {
    if {[$box xMax] + $reach < [$near xMin] || [$box xMin] - $reach > [$near xMax] ||
        [$box yMax] + $reach < [$near yMin] || [$box yMin] - $reach > [$near yMax]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set stripped [$net getName] 1
      }
    }
    break
  }
}
foreach name [dict keys $stripped] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] cells added or resized, [dict size $stripped] nets routed again"
global_route -end_incremental
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1

write_db $out/5_3_eco.odb
