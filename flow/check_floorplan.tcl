# Floorplan and scan check

source flow/platform.tcl
source $::env(SETTINGS)
source flow/floorplan_targets.tcl
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : "$out/3_place.odb"}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check: pass: $text"
  } else {
    puts "check: FAIL: $text"
    incr failures
  }
}

proc stop {text} {
  global design
  puts "check: FAIL: $text"
  puts "check: $design: stopped"
  exit 1
}

# Check the inputs before any is read
if {![info exists target_pins($design,$revision)]} {
  stop "no pin targets for $design in the $revision revision"
}
set inputs [list $layout]
if {$design eq "l2c_tile"} {
  lappend inputs $out/2_floorplan.odb
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "$file is missing"
  }
}
puts "check: $design, $revision revision, on $layout"

# Starting utilization of the tile, from its floorplan before any cell is added
if {$design eq "l2c_tile"} {
  read_db $out/2_floorplan.odb
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set starting [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result [expr {abs($starting - $target_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.2f%%, target %.0f%% within %.0f point" $starting $target_utilization $utilization_tolerance]
  result [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] "flow setting utilization $utilization%"
  odb::dbChip_destroy [[ord::get_db] getChip]
}

# Everything else, from the layout
read_db $layout
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Routing layers
set target_top $target_top_layer($design)
result [expr {$top_layer eq $target_top}] "flow routes up to $top_layer, target M1 to $target_top"
set top_level [[[ord::get_db_tech] findLayer $target_top] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "$high signal pins above $target_top"

# Spine between the tile rows, where the west and east pins must sit
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_ly [$die yMin]
set spine_uy [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2c_tile"} continue
  set box [$inst getBBox]
  if {[$box yMax] <= $middle} {
    set spine_ly [expr {max($spine_ly, [$box yMax])}]
  } else {
    set spine_uy [expr {min($spine_uy, [$box yMin])}]
  }
}

# Pin sides
proc side_of {box} {
  upvar die die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

# Say where a pin shape lies off its target edge and stretch, or nothing if it is on them
proc misplaced {box edge stretch} {
  upvar die die dbu dbu spine_ly spine_ly spine_uy spine_uy
  set side [side_of $box]
  if {$side ne $edge} {
    return "on $side"
  }
  if {$edge in {north south}} {
    set at [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set from [$die xMin]
    set length [$die dx]
    set axis x
  } else {
    set at [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set from [$die yMin]
    set length [$die dy]
    set axis y
  }
  if {$stretch eq "spine"} {
    set low $spine_ly
    set high $spine_uy
  } else {
    set low [expr {$from + [lindex $stretch 0] * $length}]
    set high [expr {$from + [lindex $stretch 1] * $length}]
  }
  if {$at < $low || $at > $high} {
    return [format "at $axis %.3f um" [expr {$at / $dbu}]]
  }
  return ""
}

# Hold every signal pin to the first target that matches its name
set targets $target_pins($design,$revision)
set placed {}
set wrong {}
set unmatched {}
set misstated {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set found ""
  foreach {pattern edge stretch} $targets {
    if {[string match $pattern $name]} {
      set found $pattern
      break
    }
  }
  if {$found eq ""} {
    lappend unmatched $name
    continue
  }
  dict incr placed $found

  # Compare the side that the flow's settings state with the target
  set stated none
  foreach {setting side} $pin_sides {
    if {[string match $setting $name]} {
      set stated $side
      break
    }
  }
  if {$stated ne $edge} {
    lappend misstated "$name stated $stated"
  }

  # Find the first shape off the target
  set fault "without a shape"
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set fault [misplaced $box $edge $stretch]
      if {$fault ne ""} break
    }
    if {$fault ne ""} break
  }
  if {$fault ne ""} {
    dict lappend wrong $found "$name $fault"
  }
}
foreach {pattern edge stretch} $targets {
  if {$stretch eq "spine"} {
    set where [format "across the spine (y %.3f to %.3f um)" [expr {$spine_ly / $dbu}] [expr {$spine_uy / $dbu}]]
  } elseif {$edge in {north south}} {
    set where [format "x %.3f to %.3f um" {*}[lmap part $stretch {expr {([$die xMin] + $part * [$die dx]) / $dbu}}]]
  } else {
    set where [format "y %.3f to %.3f um" {*}[lmap part $stretch {expr {([$die yMin] + $part * [$die dy]) / $dbu}}]]
  }
  set count [expr {[dict exists $placed $pattern] ? [dict get $placed $pattern] : 0}]
  set off [expr {[dict exists $wrong $pattern] ? [dict get $wrong $pattern] : {}}]
  set text "$pattern: $count pins, target $edge edge $where"
  if {[llength $off]} {
    append text ", [llength $off] off it: [join [lrange $off 0 3] {, }]"
  }
  result [expr {$count > 0 && [llength $off] == 0}] $text
}
result [expr {[llength $unmatched] == 0}] "[llength $unmatched] pins without a target [lrange $unmatched 0 3]"
result [expr {[llength $misstated] == 0}] \
  "flow setting pin_sides: [llength $misstated] pins stated off their target edge [join [lrange $misstated 0 3] {, }]"

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep-outs: no row and no cell within the halo of a macro
result [expr {$halo > 0}] "keep-out of $halo um around each macro"
set halo_dbu [expr {round($halo * $dbu) - 1}]
set near_rows 0
set near_cells 0
foreach macro $macros {
  set box [$macro getBBox]
  set lx [expr {[$box xMin] - $halo_dbu}]
  set ly [expr {[$box yMin] - $halo_dbu}]
  set ux [expr {[$box xMax] + $halo_dbu}]
  set uy [expr {[$box yMax] + $halo_dbu}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $ux && [$rbox xMax] > $lx && [$rbox yMin] < $uy && [$rbox yMax] > $ly} {
      incr near_rows
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cbox [$inst getBBox]
    if {[$cbox xMin] < $ux && [$cbox xMax] > $lx && [$cbox yMin] < $uy && [$cbox yMax] > $ly} {
      incr near_cells
    }
  }
}
result [expr {$near_rows == 0 && $near_cells == 0}] "[llength $macros] macros, $near_rows rows and $near_cells cells inside their keep-outs"

# Orientation and order
if {$design eq "l2c_tile"} {
  set core [$block getCoreArea]
  set far {}
  set port {}
  foreach macro $macros {
    if {[[$macro getBBox] yMin] < [$core yMin] + [$core dy] / 2} {
      lappend far [list [[$macro getBBox] xMin] $macro]
    } else {
      lappend port [list [[$macro getBBox] xMin] $macro]
    }
  }
  set far_masters {}
  set far_orients {}
  foreach entry [lsort -integer -index 0 $far] {
    lappend far_masters [[[lindex $entry 1] getMaster] getName]
    lappend far_orients [[lindex $entry 1] getOrient]
  }
  result [expr {$far_masters eq $target_far_row}] "far row holds $far_masters"
  result [expr {$far_orients eq $target_far_row_orient}] "far row faces $far_orients, target $target_far_row_orient"
  set port_names {}
  set port_orients {}
  foreach entry [lsort -integer -index 0 $port] {
    lappend port_names [[lindex $entry 1] getName]
    lappend port_orients [[lindex $entry 1] getOrient]
  }
  set named 1
  foreach name $port_names key $target_port_row {
    if {![string match *${key}* $name]} {
      set named 0
    }
  }
  result [expr {$named && [llength $port_names] == [llength $target_port_row]}] "port row holds $port_names"
  result [expr {$port_orients eq $target_port_row_orient}] "port row faces $port_orients, target $target_port_row_orient"
  set stated [expr {$far_row eq $target_far_row && $far_row_orient eq $target_far_row_orient && $port_row eq $target_port_row
    && $port_row_orient eq $target_port_row_orient}]
  result $stated "flow settings far_row, far_row_orient, port_row and port_row_orient equal the targets"
} else {
  set stated [lmap row {south north} {dict get $tile_orient $row}]
  set target [lmap row {south north} {dict get $target_tile_orient $row}]
  result [expr {$stated eq $target}] "flow setting tile_orient south and north $stated, target $target"
  set tile_rows {south {} north {}}
  foreach macro $macros {
    set box [$macro getBBox]
    set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
    dict lappend tile_rows $row [list [$box xMin] [$box xMax] [$macro getOrient] [$macro getName]]
  }
  dict for {row tiles} $tile_rows {
    set target [dict get $target_tile_orient $row]
    set orients [lsort -unique [lmap tile $tiles {lindex $tile 2}]]
    set turned [lmap tile [lsort -integer -index 0 $tiles] {
      if {[lindex $tile 2] eq $target} continue
      format "%s (%s)" [lindex $tile 3] [lindex $tile 2]
    }]
    set text "$row row of [llength $tiles] tiles faces $orients, target $target"
    if {[llength $turned]} {
      append text ", turned: [join $turned {, }]"
    }
    result [expr {[llength $tiles] > 0 && [llength $turned] == 0}] $text
    set widest 0.0
    set previous {}
    foreach tile [lsort -integer -index 0 $tiles] {
      if {$previous ne {}} {
        set widest [expr {max($widest, ([lindex $tile 0] - [lindex $previous 1]) / double($dbu))}]
      }
      set previous $tile
    }
    result [expr {$widest <= $max_channel}] [format "$row row channels at most %.3f um, limit %.1f um" $widest $max_channel]
  }
  result [expr {[llength [dict get $tile_rows south]] == [llength [dict get $tile_rows north]]}] "rows of equal length"
}

# Scan: every flop is a scan flop, but for those with an asynchronous reset, which have no scan twin in the kit
set flops 0
set scan 0
set exempt {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  incr flops
  if {[string match SDF* $master]} {
    incr scan
    continue
  }
  foreach pattern $scan_exempt {
    if {[string match DFFASRHQN* $master] && [string match $pattern [$inst getName]]} {
      lappend exempt [$inst getName]
      break
    }
  }
}
result [expr {$scan + [llength $exempt] == $flops && $flops > 0}] "$scan scan flops of $flops flops, [llength $exempt] exempt ($exempt)"

if {$failures} {
  puts "check: $design: $failures failed"
  exit 1
}
puts "check: $design: all passed"
