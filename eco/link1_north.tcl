# Link 1 to the north edge

source flow/platform.tcl
source $::env(SETTINGS)
set base $::env(BASE_DIR)
set from $::env(ECO_FROM)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $base/$from.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set routed [expr {$from ne "5_1_grt"}]

# Count the base's spine instances
proc spine_instances {block} {
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr count
  }
  return $count
}
if {$routed} {
  remove_fillers
}
set spine [spine_instances $block]
puts "eco: $spine spine instances in the base"

# Time with the ECO's budgets, on the base's extracted wires or on its global routes
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports scan_en]
read_repair_constraints l2c_cluster
source $kit/setRC.tcl

# Route on M2 up to M7 and give the router's critical nets the layers of least resistance, as the base's global route
# does (see flow/route_global.tcl)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
dict for {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -signal -layers $eco_signal_layers
set grt_options [list -critical_nets_percentage $grt_critical_percent -resistance_aware]

# Keep the base's parasitics on every net that the ECO leaves, and let the resizer estimate the nets that it changes
# from their placement. A trial on the base's global routes writes those parasitics to a SPEF of its own first.
set spef $base/$from.spef
if {!$routed} {
  set spef $out/$from.spef
  estimate_parasitics -global_routing -spef_file $spef
}
estimate_parasitics -placement
foreach corner {slow fast} {
  set file [lindex [lsort [glob -nocomplain [file rootname $spef]*$corner*.spef]] 0]
  if {$file eq ""} {
    set file $spef
  }
  puts "eco: $corner corner parasitics from $file"
  read_spef -corner $corner $file
}
proc report_link1 {label} {
  set paths [find_timing_paths -path_delay max -through [get_ports mesh1_*] -group_path_count 1]
  set link1 [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  puts [format "eco: %s, setup wns %.1f ps, link 1 %s ps, hold wns %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $link1 [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
report_link1 before

# Count the setup misses by port group, and list them
proc report_misses {file} {
  set counts {}
  set handle [open $file w]
  foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set group [expr {[regexp {^(core|mesh0|mesh1|hdir|ahb)_} $start -> prefix] ? "$prefix in" :
      [regexp {^(core|mesh0|mesh1|hdir|ahb)_} $pin -> prefix] ? "$prefix out" : "inner"}]
    dict incr counts $group
    puts $handle [format "%8.1f %s -> %s" [get_property $path slack] $start $pin]
  }
  close $handle
  puts "eco: setup misses by group: [expr {[dict size $counts] ? $counts : "none"}]"
}
report_misses $reports/eco_before.misses.rpt

# Hold the clock tree
# The clock buffers and the clock nets are held. Registers, clock gates and lockup latches are held by their masters'
# place in the dont_use list below, not as dont_touch, because the resizer can't buffer a net into a dont_touch pin.
set held 0
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      $inst setDoNotTouch 1
      incr held
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
puts "eco: $held clock buffers held"

# Note the cells and each net's pins, to count and route what the ECO touches
source flow/eco_common.tcl
set before [eco_net_pins $block]
set cells [eco_cells $block]

# Find the repeaters of the legs: buffers with one load in a row from each pin, up to the port register or,
# on an output, the inverter that the register drives its pin through
proc leg_buffers {bterm} {
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {$input ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} break
    set inst [[lindex $next 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} break
    lappend found $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
      if {$input ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return $found
}
set legs {}
set rebuilt {}
set repeaters {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match mesh1_* $name]} {
    lappend legs $bterm
  }
  foreach pattern $eco_rebuilt_legs {
    if {[string match $pattern $name]} {
      lappend rebuilt $bterm
      lappend repeaters {*}[leg_buffers $bterm]
      break
    }
  }
}
puts "eco: [llength $legs] link 1 pins, [llength $rebuilt] legs rebuilt, [llength $repeaters] leg repeaters"

# Take the repeaters out
# remove_buffers strips every buffer of the design, the clock tree too, when it is given no instance or one that
# matches nothing, so the names are checked first and the buffers counted after.
proc count_buffers {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
set names [lmap inst $repeaters {$inst getName}]
set handle [open $reports/eco_removed.txt w]
puts $handle [join [lsort $names] \n]
close $handle
if {[llength $names] == 0 || [llength [get_cells $names]] != [llength $names]} {
  error "eco: the leg repeaters' names do not match their cells"
}
set buffers [count_buffers $block]
# On a routed base with eco_global_route full, the router is not told of the changes as they are made; after them it
# routes every net that has no wires, with the other nets' wires as obstructions (see flow/eco_hold.tcl)
set full_route [expr {$routed && [info exists eco_global_route] && $eco_global_route eq "full"}]
if {!$full_route} {
  grt_master_class CORE
  global_route -start_incremental
  grt_master_class BLOCK
}
remove_buffers {*}$names
set removed_buffers [expr {$buffers - [count_buffers $block]}]
if {$removed_buffers > [llength $names]} {
  error "eco: remove_buffers took $removed_buffers buffers for [llength $names] leg repeaters"
}
set left 0
foreach bterm $rebuilt {
  incr left [llength [leg_buffers $bterm]]
}
puts "eco: $removed_buffers leg repeaters removed, $left left"

# Find the x ranges that the M7 straps cover
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $link1_pin_layer} continue
      lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
}
set straps [lsort -unique $straps]
proc under_strap {x} {
  upvar straps straps link1_strap_clearance clearance
  foreach strap $straps {
    lassign $strap x0 x1
    if {$x > $x0 - $clearance && $x < $x1 + $clearance} {
      return 1
    }
  }
  return 0
}

# List the free tracks of the pin layer in the pin range
set layer [$tech findLayer $link1_pin_layer]
set width [expr {[$layer getWidth] / double($dbu)}]
set all 0
set tracks {}
foreach track [[$block findTrackGrid $layer] getGridX] {
  set x [expr {$track / double($dbu)}]
  if {$x < $link1_pin_west || $x > $link1_pin_east} continue
  incr all
  if {![under_strap $x]} {
    lappend tracks $x
  }
}

# Spread the pins evenly over the free tracks, in the order of their names
set names [lsort -dictionary [lmap bterm $legs {$bterm getName}]]
set count [llength $names]
if {[llength $tracks] < $count} {
  error "eco: [llength $tracks] free $link1_pin_layer tracks for $count link 1 pins"
}
set die_uy [expr {[[$block getDieArea] yMax] / double($dbu)}]
set length [expr {4 * $width}]
set step [expr {([llength $tracks] - 1) / double($count - 1)}]
set index 0
foreach name $names {
  set x [lindex $tracks [expr {round($index * $step)}]]
  place_pin -pin_name $name -layer $link1_pin_layer -location [list $x [expr {$die_uy - $length / 2}]] \
    -pin_size [list $width $length] -force_to_die_boundary
  incr index
}
puts [format "eco: %d link 1 pins on %s of the north edge from %.3f to %.3f um, %d of %d tracks free" $count \
  $link1_pin_layer [lindex $tracks 0] [lindex $tracks end] [llength $tracks] $all]

# Repair slew, load, setup and hold with the ECO's budgets
foreach bterm $rebuilt {
  set wire [[$bterm getNet] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Estimate the rebuilt legs afresh, since each keeps the name, and so the base's parasitics, of its short pin net
foreach bterm $rebuilt {
  set net [get_nets -quiet [[$bterm getNet] getName]]
  if {[llength $net] != 1} {
    error "eco: no net for [$bterm getName]"
  }
  est::estimate_parasitic_net $net
}
report_link1 "pins moved"
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4* */DHL* */DLL*}]
# Repeat the rebuilt legs at the planned pitch, holding every other net meanwhile. Without a length limit
# the resizer left link 0's 400 um output legs bare, since their slew stayed within the limit, and the setup repair
# did not buffer them either (run 024).
set spared {}
foreach bterm $rebuilt {
  dict set spared [[$bterm getNet] getName] 1
}
set others {}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $spared [$net getName]]} {
    $net setDoNotTouch 1
    lappend others $net
  }
}
repair_design -max_wire_length $eco_leg_pitch -slew_margin 10 -cap_margin 10
foreach net $others {
  $net setDoNotTouch 0
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
report_link1 repaired

# Place the new and resized cells, holding the rest where they are
eco_place $block $cells

# Count what changed against the base
set added 0; set resized 0; set moved 0; set removed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    continue
  }
  lassign [dict get $cells $name] master x y
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[list $x $y] ne [$inst getLocation]} {
    incr moved
  }
}
dict for {name -} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {double($touched) / $spine}]
puts [format "eco: %d added, %d resized, %d moved, %d removed: %d of %d spine instances (%.2f%%, limit %.0f%%)" \
  $added $resized $moved $removed $touched $spine [expr {100 * $share}] [expr {100 * $eco_instance_share}]]
if {$share > $eco_instance_share} {
  error "eco: the ECO touched more than its share of the spine"
}

# Strip what changed and route it
lassign [eco_strip $block $cells $before] n_cells n_nets
puts "eco: $n_cells cells added, resized or moved, $n_nets nets routed again"
grt_master_class CORE
if {$full_route} {
  # With eco_route_afresh, every other net's wires come off too, and the layout is routed afresh, as in the base's
  # routed ECO (see flow/eco_hold.tcl and the reasons in flow/l2c_cluster.settings.tcl)
  if {[info exists eco_route_afresh] && $eco_route_afresh} {
    puts "eco: the wires of [eco_wires_off $block] more nets taken off"
  }
  global_route {*}$grt_options -allow_congestion -congestion_report_file $reports/eco_congestion.rpt -verbose
} else {
  global_route -end_incremental {*}$grt_options -allow_congestion -verbose
}
grt_master_class BLOCK
if {!$routed} {
  estimate_parasitics -global_routing
  report_link1 "placed, on global routes"
  report_misses $reports/eco_grt.misses.rpt
  report_checks -path_delay max -through [get_ports mesh1_*] -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/eco_grt.link1.rpt
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_grt.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/eco_grt.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_grt.drv.rpt
  write_db $out/eco_grt.odb
} else {
  # In two parts where ECO_END_ITER says so, as the base's routed ECO (see eco_route_write in flow/eco_common.tcl)
  eco_route_write $block $reports $out
}
