# Floorplan and scan check

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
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

# Targets of the specification
set target_utilization 56.0
set max_channel 10.0
set limits [open signoff/$design.limits.toml]
set limit_text [read $limits]
close $limits
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limit_text -> target_top_layer]} {
  error "check: signoff/$design.limits.toml gives no top_layer"
}

# Starting utilization, from the floorplan before any cell is added
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$design eq "l2c_tile"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER}} continue
    if {[string match TAPCELL* [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set core [$block getCoreArea]
  set starting [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  result [expr {abs($starting - $target_utilization) <= 1.0}] [format "starting utilization %.2f%%, target %.0f%% within a point" $starting $target_utilization]
  result [expr {abs($utilization - $target_utilization) <= 1.0}] "flow setting utilization $utilization%"
}

# Everything else, from the placed design
odb::dbChip_destroy [[ord::get_db] getChip]
read_db $out/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# Routing layers
result [expr {$top_layer eq $target_top_layer}] "flow routes up to $top_layer, the limits allow $target_top_layer"
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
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
result [expr {$high == 0}] "$high signal pins above $target_top_layer"

# Pin sides
proc side_of {box} {
  upvar die die
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set wrong {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set stated ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set stated $side
      break
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr count
      set side [side_of $box]
      if {$side ne $stated} {
        lappend wrong "$name on $side, stated [expr {$stated eq {} ? {none} : $stated}]"
      }
    }
  }
}
result [expr {[llength $wrong] == 0}] "$count pins, [llength $wrong] off their stated side [lrange $wrong 0 3]"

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
    if {[[$inst getMaster] isBlock]} continue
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
  result [expr {$far_masters eq $far_row}] "far row holds $far_masters"
  result [expr {$far_orients eq $far_row_orient}] "far row faces $far_orients, planned $far_row_orient"
  set port_names {}
  set port_orients {}
  foreach entry [lsort -integer -index 0 $port] {
    lappend port_names [[lindex $entry 1] getName]
    lappend port_orients [[lindex $entry 1] getOrient]
  }
  set named 1
  foreach name $port_names key $port_row {
    if {![string match *${key}* $name]} {
      set named 0
    }
  }
  result [expr {$named && [llength $port_names] == [llength $port_row]}] "port row holds $port_names"
  result [expr {$port_orients eq $port_row_orient}] "port row faces $port_orients, planned $port_row_orient"
} else {
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set rows {south {} north {}}
  foreach macro $macros {
    set box [$macro getBBox]
    set row [expr {[$box yMax] <= $middle ? "south" : "north"}]
    dict lappend rows $row [list [$box xMin] [$box xMax] [$macro getOrient] [$macro getName]]
  }
  dict for {row tiles} $rows {
    set orients [lsort -unique [lmap tile $tiles {lindex $tile 2}]]
    result [expr {$orients eq [list [dict get $tile_orient $row]]}] "$row row of [llength $tiles] tiles faces $orients, planned [dict get $tile_orient $row]"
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
  result [expr {[llength [dict get $rows south]] == [llength [dict get $rows north]]}] "rows of equal length"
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
