# Tile pin placement

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer $pin_layer]

# Take the pins in the planned order, each bus by bit
set ordered {}
set seen {}
foreach pattern $pin_order {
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
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![dict exists $seen [$bterm getName]]} {
    error "pins: [$bterm getName] matches no entry of pin_order"
  }
}

# Split the row of pins at clk_l2, which takes the middle of the edge
set clock_index [lsearch -exact $ordered clk_l2]
set west_pins [lrange $ordered 0 [expr {$clock_index - 1}]]
set east_pins [lrange $ordered [expr {$clock_index + 1}] end]
set pitch [expr {[$layer getPitchX] / double($dbu)}]
set offset [expr {[$layer getOffsetX] / double($dbu)}]
set width [expr {[$layer getWidth] / double($dbu)}]
set length [expr {4 * $width}]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set lx [expr {$middle - $pin_span / 2}]
set ux [expr {$middle + $pin_span / 2}]
set y [expr {[$die yMax] / double($dbu) - $length / 2}]

# Snap an x to the pin layer's tracks
proc on_track {x} {
  upvar pitch pitch offset offset
  return [expr {$offset + $pitch * round(($x - $offset) / $pitch)}]
}

# Spread each half evenly, keeping the clock pin clear of its neighbours
place_pin -pin_name clk_l2 -layer $pin_layer -location [list [on_track $middle] $y] -pin_size [list $width $length] -force_to_die_boundary
set gap [expr {8 * $pitch}]
set step [expr {($middle - $gap - $lx) / max(1, [llength $west_pins] - 1)}]
set x $lx
foreach name $west_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] $y] -pin_size [list $width $length] -force_to_die_boundary
  set x [expr {$x + $step}]
}
set step [expr {($ux - $middle - $gap) / max(1, [llength $east_pins] - 1)}]
set x [expr {$middle + $gap}]
foreach name $east_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] $y] -pin_size [list $width $length] -force_to_die_boundary
  set x [expr {$x + $step}]
}
puts [format "pins: %d west of clk_l2, %d east, at %.3f and %.3f um steps" [llength $west_pins] [llength $east_pins] \
  [expr {($middle - $gap - $lx) / max(1, [llength $west_pins] - 1)}] $step]

write_db $out/2_4_pins.odb
