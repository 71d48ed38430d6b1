# Tile utilization and cluster channels

set tile_settings [expr {[info exists ::env(TILE_SETTINGS)] ? $::env(TILE_SETTINGS) : "flow/l2c_tile.settings.tcl"}]
set utilization_limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 56.0}]
# The core height comes in pairs of rows, so the starting utilization may miss the target by half a point either way.
set utilization_tolerance 0.5
set channel_limit [expr {[info exists ::env(CHANNEL_LIMIT)] ? $::env(CHANNEL_LIMIT) : 10.0}]
set banks [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "utilization: pass: $text"
  } else {
    puts "utilization: FAIL: $text"
    incr failures
  }
}

proc stop {text} {
  puts "utilization: FAIL: $text"
  puts "utilization: stopped"
  exit 1
}

# Apply the fault of a test case to the level just read
proc apply_fault {variable} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    puts "utilization: applying $::env($variable)"
    uplevel #0 [list source $::env($variable)]
  }
}

# Check the inputs before any is read
foreach variable {TILE_DB CLUSTER_DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "no $variable given"
  }
}
set tile_db $::env(TILE_DB)
set cluster_db $::env(CLUSTER_DB)
foreach path [list $tile_db $cluster_db $tile_settings] {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

# Read the flow's setting in a scope of its own, so that the settings can't overwrite the limits
proc read_setting {file name} {
  source $file
  if {![info exists $name]} {
    stop "$file sets no $name"
  }
  return [set $name]
}
set utilization [read_setting $tile_settings utilization]
result [expr {$utilization <= $utilization_limit}] "$tile_settings asks for $utilization%, limit $utilization_limit%"

# Sum the tile's cells and SRAMs over its core, leaving out taps and end caps
read_db $tile_db
apply_fault TILE_FAULT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$cells == 0 || $core_area <= 0} {
  stop "$tile_db holds $cells cells in a core of $core_area um2"
}
set starting [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization: tile core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "utilization: %d cells %.1f um2, %d SRAMs %.1f um2" $cells $cell_area $macros $macro_area]
result [expr {abs($starting - $utilization_limit) <= $utilization_tolerance}] [format "tile starting utilization %.2f%% in %s, target %.1f%% within %.1f" $starting $tile_db $utilization_limit $utilization_tolerance]
odb::dbChip_destroy [[ord::get_db] getChip]

# Measure the channels between neighbouring tiles of each row
read_db $cluster_db
apply_fault CLUSTER_FAULT
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows {}
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "l2c_tile"} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$inst getName]]
  incr tiles
}
if {$tiles != $banks} {
  stop "$cluster_db holds $tiles tiles, $banks expected"
}
result [expr {[dict size $rows] == 2}] "[dict size $rows] rows of tiles, 2 planned"
puts [format "utilization: %-6s %-20s %-20s %10s" row west east channel]
set widest 0.0
set narrowest 1e9
foreach y [lsort -integer [dict keys $rows]] name {south north} {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  for {set index 1} {$index < [llength $row]} {incr index} {
    lassign [lindex $row [expr {$index - 1}]] - west_edge - west_name
    lassign [lindex $row $index] east_edge - - east_name
    set channel [expr {($east_edge - $west_edge) / double($dbu)}]
    puts [format "utilization: %-6s %-20s %-20s %10.3f" $name $west_name $east_name $channel]
    set widest [expr {max($widest, $channel)}]
    set narrowest [expr {min($narrowest, $channel)}]
  }
}
result [expr {$widest <= $channel_limit}] [format "widest channel %.3f um, limit %.1f um" $widest $channel_limit]
result [expr {$narrowest >= 0}] [format "narrowest channel %.3f um, tiles must not overlap" $narrowest]

# Report the spine between the rows, which is no channel
if {[dict size $rows] == 2} {
  lassign [lsort -integer [dict keys $rows]] south north
  set south_top [tcl::mathfunc::max {*}[lmap tile [dict get $rows $south] {lindex $tile 2}]]
  puts [format "utilization: spine between the rows %.3f um tall" [expr {($north - $south_top) / double($dbu)}]]
}

if {$failures} {
  puts "utilization: $failures failed"
  exit 1
}
puts "utilization: all passed"
