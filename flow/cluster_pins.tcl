# Cluster pin placement

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_3_macros.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

# Collect the signal pins that match each pattern of a list, in order, each bus by bit
proc ordered_pins {patterns} {
  upvar block block seen seen
  set ordered {}
  foreach pattern $patterns {
    set names {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && ![dict exists $seen $name] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend names $name
        dict set seen $name 1
      }
    }
    lappend ordered {*}[lsort -dictionary $names]
  }
  return $ordered
}

# Snap a coordinate to a layer's tracks across its direction
proc on_track {layer value} {
  upvar tech tech dbu dbu
  set layer [$tech findLayer $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set pitch [expr {[$layer getPitchX] / double($dbu)}]
    set offset [expr {[$layer getOffsetX] / double($dbu)}]
  } else {
    set pitch [expr {[$layer getPitchY] / double($dbu)}]
    set offset [expr {[$layer getOffsetY] / double($dbu)}]
  }
  return [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# Place a row of pins evenly from one point to another along an edge, alternating over the layers given
proc spread_pins {names layers edge from to} {
  upvar tech tech dbu dbu die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  set count [llength $names]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set position $from
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
    set length [expr {4 * $width}]
    set at [on_track $layer $position]
    switch $edge {
      south { set location [list $at [expr {$die_ly + $length / 2}]]; set size [list $width $length] }
      west { set location [list [expr {$die_lx + $length / 2}] $at]; set size [list $length $width] }
      east { set location [list [expr {$die_ux - $length / 2}] $at]; set size [list $length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
    incr index
  }
  return $step
}

set seen {}
set middle [expr {($die_lx + $die_ux) / 2}]

# Clock and reset of clk_l2 at the south centre, in the channel between south tiles nearest it
set tile_master [[ord::get_db] findMaster l2c_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set columns 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} {
    incr columns
  }
}
set columns [expr {$columns / 2}]
set centre $middle
set best {}
for {set column 1} {$column < $columns} {incr column} {
  set x [expr {$die_lx + $edge_margin + $column * ($tile_width + $channel) - $channel / 2}]
  if {$best eq {} || abs($x - $middle) < $best} {
    set best [expr {abs($x - $middle)}]
    set centre $x
  }
}
set pitch [expr {[[$tech findLayer $south_pin_layer] getPitchX] / double($dbu)}]
spread_pins [ordered_pins {clk_l2 rst_l2_n}] $south_pin_layer south [expr {$centre - 4 * $pitch}] [expr {$centre + 4 * $pitch}]

# Core ports on either side of the clock, so that their legs rise over the middle tiles straight to the hub
set core [ordered_pins {core_req_valid* core_req_ready* core_req_data* core_rsp_*}]
set half [expr {[llength $core] / 2}]
set gap 4.0
set step [spread_pins [lrange $core 0 [expr {$half - 1}]] $south_pin_layer south [expr {$centre - $core_pin_span / 2}] [expr {$centre - $gap}]]
spread_pins [lrange $core $half end] $south_pin_layer south [expr {$centre + $gap}] [expr {$centre + $core_pin_span / 2}]
puts [format "pins: %d core pins at %.3f um" [llength $core] $step]

# West and east pins face the spine, since the tiles block every horizontal routing layer above and below it
set spine_ly [expr {($die_ly + $die_uy - $spine) / 2 + 2.0}]
set spine_uy [expr {($die_ly + $die_uy + $spine) / 2 - 2.0}]
set west [ordered_pins $west_order]
set step [spread_pins $west $side_pin_layers west $spine_ly $spine_uy]
puts [format "pins: %d west pins at %.3f um" [llength $west] $step]
set east [ordered_pins $east_order]
set step [spread_pins $east $side_pin_layers east $spine_ly $spine_uy]
puts [format "pins: %d east pins at %.3f um" [llength $east] $step]

# Check that every signal pin found a place
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $seen [$bterm getName]]} {
    error "pins: [$bterm getName] has no place"
  }
}

write_db $out/2_4_pins.odb
