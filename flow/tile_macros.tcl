# Tile SRAM placement

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_2_outline.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Place an SRAM on the site and row grid with its M4 pins on track
# place_macro puts the pins on the M4 tracks, which leaves the SRAM between rows. Rows meet the same track offset every
# eight rows, so the SRAM is raised to the first row that keeps it. place_macro refuses to move a macro twice, so that
# move is made in the database.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set track_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
proc place_on_grid {name x y orient} {
  upvar block block dbu dbu core core site_width site_width row_height row_height track_pitch track_pitch
  set x_dbu [expr {[$core xMin] + $site_width * round(($x * $dbu - [$core xMin]) / double($site_width))}]
  place_macro -macro_name $name -location [list [expr {$x_dbu / double($dbu)}] $y] -orientation $orient
  set snapped [[[$block findInst $name] getBBox] yMin]
  set row [expr {max(0, ($snapped - [$core yMin]) / $row_height)}]
  for {set step 0} {$step < 8} {incr step} {
    set y_dbu [expr {[$core yMin] + ($row + $step) * $row_height}]
    if {($y_dbu - $snapped) % $track_pitch == 0} {
      set inst [$block findInst $name]
      $inst setPlacementStatus PLACED
      $inst setLocation $x_dbu $y_dbu
      $inst setPlacementStatus LOCKED
      return
    }
  }
  error "macros: no row keeps the M4 pins of $name on track"
}

# Find the SRAMs by master
set by_master {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict lappend by_master [$master getName] [$inst getName]
  }
}

# Order each master's instances by their last index first, so that a facing pair holds one slice of both sub-banks
proc slice_key {name} {
  set key {}
  foreach index [lreverse [regexp -all -inline {\d+} $name]] {
    append key [format %04d $index]
  }
  return $key
}
dict for {master names} $by_master {
  set keyed {}
  foreach name $names {
    lappend keyed [list [slice_key $name] $name]
  }
  dict set by_master $master [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]
}

# Take the far row in order, each master's instances in slice order
set far_names {}
set taken {}
foreach master $far_row {
  set index [expr {[dict exists $taken $master] ? [dict get $taken $master] : 0}]
  set names [expr {[dict exists $by_master $master] ? [dict get $by_master $master] : {}}]
  if {$index >= [llength $names]} {
    error "macros: too few $master for the far row"
  }
  lappend far_names [lindex $names $index]
  dict set taken $master [expr {$index + 1}]
}

# Place the far row along the south edge in facing pairs, centred in the core
set far_width 0.0
foreach name $far_names {
  set far_width [expr {$far_width + [[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
}
set pairs [expr {[llength $far_names] / 2}]
set row_width [expr {$far_width + $pairs * $pair_channel + ($pairs - 1) * $pair_gap}]
if {$row_width > $core_ux - $core_lx} {
  error "macros: the far row needs $row_width um and the core is [expr {$core_ux - $core_lx}] um wide"
}
set x [expr {$core_lx + ($core_ux - $core_lx - $row_width) / 2}]
set position 0
foreach name $far_names orient $far_row_orient {
  set width [expr {[[[$block findInst $name] getMaster] getWidth] / double($dbu)}]
  place_on_grid $name $x $core_ly $orient
  set x [expr {$x + $width + ($position % 2 == 0 ? $pair_channel : $pair_gap)}]
  incr position
}
puts [format "macros: far row of %.2f um, pin channels of %.2f um" $row_width $pair_channel]

# Place the tag and directory SRAMs below the port band, facing each other across the centre channel
set centre [expr {($core_lx + $core_ux) / 2}]
set port_names {}
foreach key $port_row {
  set found [lsearch -all -inline -glob [dict get $by_master fakeram7_64x256] *${key}*]
  if {[llength $found] != 1} {
    error "macros: expected one fakeram7_64x256 named *${key}*, found [llength $found]"
  }
  lappend port_names [lindex $found 0]
}
set west [$block findInst [lindex $port_names 0]]
set east [$block findInst [lindex $port_names 1]]
set width [expr {[[$west getMaster] getWidth] / double($dbu)}]
set height [expr {[[$west getMaster] getHeight] / double($dbu)}]
set y [expr {$core_uy - $port_band - $height}]
set far_top [expr {$core_ly + 84.0}]
if {$y < $far_top + 2 * $halo} {
  error "macros: the port row at y = $y um meets the far row, which ends at $far_top um"
}
place_on_grid [$west getName] [expr {$centre - $centre_channel / 2 - $width}] $y [lindex $port_row_orient 0]
place_on_grid [$east getName] [expr {$centre + $centre_channel / 2}] $y [lindex $port_row_orient 1]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "macros: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient]"
  }
}

# Keep cells a halo away from every SRAM by cutting the rows there, then add taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $out/2_3_macros.odb
