# Report where placed standard cells crowd: over squares of SQUARE um, the share of each square's area in cells and
# the signal pins per square micron, the densest squares first. A report only, for judging a placement before the
# detailed route sees its pins.
#
#   CROWD_DB=build/l2c_cluster/3_place.odb CROWD_AREA="0 150 980 235" CROWD_PREFIX=u_search_hub \
#     openroad -exit flow/report_crowding.tcl
#
# CROWD_AREA (um) limits the squares to an area; CROWD_PREFIX counts the cells whose names begin with it.

set db_file $::env(CROWD_DB)
set square [expr {[info exists ::env(CROWD_SQUARE)] ? $::env(CROWD_SQUARE) : 10.0}]
set top [expr {[info exists ::env(CROWD_TOP)] ? $::env(CROWD_TOP) : 8}]
set prefix [expr {[info exists ::env(CROWD_PREFIX)] ? $::env(CROWD_PREFIX) : ""}]
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {[info exists ::env(CROWD_AREA)]} {
  lassign $::env(CROWD_AREA) ax0 ay0 ax1 ay1
} else {
  set ax0 0.0; set ay0 0.0
  set ax1 [expr {double([$die xMax]) / $dbu}]; set ay1 [expr {double([$die yMax]) / $dbu}]
}
set columns [expr {int(ceil(($ax1 - $ax0) / $square))}]
set rows [expr {int(ceil(($ay1 - $ay0) / $square))}]

array set area {}
array set pins {}
array set named {}
set cells 0
set named_total 0
set pin_count [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} {
    continue
  }
  if {![dict exists $pin_count [$master getName]]} {
    set n 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr n
      }
    }
    dict set pin_count [$master getName] $n
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x < $ax0 || $x >= $ax1 || $y < $ay0 || $y >= $ay1} {
    continue
  }
  set key [expr {int(($x - $ax0) / $square)}],[expr {int(($y - $ay0) / $square)}]
  set a [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $a : $a}]
  set p [dict get $pin_count [$master getName]]
  set pins($key) [expr {[info exists pins($key)] ? $pins($key) + $p : $p}]
  incr cells
  if {$prefix ne "" && [string match "${prefix}*" [$inst getName]]} {
    set named($key) [expr {[info exists named($key)] ? $named($key) + 1 : 1}]
    incr named_total
  }
}

set squares {}
foreach key [array names area] {
  lassign [split $key ,] i j
  set sx0 [expr {$ax0 + $i * $square}]
  set sy0 [expr {$ay0 + $j * $square}]
  set w [expr {min($square, $ax1 - $sx0)}]
  set h [expr {min($square, $ay1 - $sy0)}]
  set n [expr {[info exists named($key)] ? $named($key) : 0}]
  lappend squares [list $sx0 $sy0 [expr {$area($key) / ($w * $h)}] [expr {$pins($key) / ($w * $h)}] $n]
}
puts [format "crowding of %s: %d cells in x %.1f to %.1f um, y %.1f to %.1f um, %d squares of %.1f um" \
  $db_file $cells $ax0 $ax1 $ay0 $ay1 [llength $squares] $square]
if {$prefix ne ""} {
  puts [format "cells named %s*: %d" $prefix $named_total]
}
foreach {label index} {"by signal pins per um2" 3 "by cell area share" 2} {
  puts "densest squares $label:"
  puts [format "  %8s %8s %10s %10s %8s" x_um y_um area_share pins_um2 named]
  foreach s [lrange [lsort -real -decreasing -index $index $squares] 0 [expr {$top - 1}]] {
    lassign $s sx sy share pd n
    puts [format "  %8.1f %8.1f %10.3f %10.2f %8d" $sx $sy $share $pd $n]
  }
}
