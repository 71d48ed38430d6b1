# Cluster tile placement

source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_2_outline.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles and order them as banks
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} {
    lappend tiles [$inst getName]
  }
}
set tiles [lsort -dictionary $tiles]
set columns [expr {[llength $tiles] / 2}]
set tile_master [[$block findInst [lindex $tiles 0]] getMaster]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# Place banks 0 to columns-1 west to east in the south row and the rest above them in the north row
set south_y $row_margin
set north_y [expr {$row_margin + $tile_height + $spine}]
set bank 0
foreach name $tiles {
  set column [expr {$bank % $columns}]
  set x [expr {$edge_margin + $column * ($tile_width + $channel)}]
  if {$bank < $columns} {
    place_macro -macro_name $name -location [list $x $south_y] -orientation [dict get $tile_orient south]
  } else {
    place_macro -macro_name $name -location [list $x $north_y] -orientation [dict get $tile_orient north]
  }
  incr bank
}

# Keep rows only in the spine, so that spine logic stays there
set spine_ly [expr {round(($row_margin + $tile_height + $halo) * $dbu)}]
set spine_uy [expr {round(($north_y - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $spine_ly || [$box yMax] > $spine_uy} {
    odb::dbRow_destroy $row
  }
}
puts [format "macros: spine rows from %.3f to %.3f um, %d rows" [expr {$spine_ly / double($dbu)}] [expr {$spine_uy / double($dbu)}] [llength [$block getRows]]]

# Gather a port's register, with the inverter that an output register drives its pin through
proc port_register {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match {SDFH*} $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {D QN}} {
      return [list $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match {INVx*} [[$inst getMaster] getName]] && [$iterm isOutputSignal]} {
      set input [[$inst findITerm A] getNet]
      foreach driver [$input getITerms] {
        if {[$driver isOutputSignal] && [string match {SDFH*} [[[$driver getInst] getMaster] getName]]} {
          return [list $inst [$driver getInst]]
        }
      }
    }
  }
  return {}
}

# Hold the port registers of the pins that match a pattern in an inclusive region of the spine, centred at x (um)
proc hold_port_registers {name pattern x width} {
  global block dbu spine_ly spine_uy
  set cells {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set found [port_register [$bterm getNet]]
    if {$found eq {}} {
      set tied [expr {[llength [[$bterm getNet] getITerms]] == 0}]
      foreach iterm [[$bterm getNet] getITerms] {
        if {[string match {TIE*} [[[$iterm getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {!$tied} {
        error "macros: [$bterm getName] has no port register"
      }
      puts "macros: [$bterm getName] is tied or unused and has no register"
    }
    lappend cells {*}$found
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($x - $width / 2) * $dbu)}] $spine_ly [expr {round(($x + $width / 2) * $dbu)}] \
    $spine_uy
  set group [odb::dbGroup_create $region $name]
  foreach inst [lsort -unique $cells] {
    $group addInst $inst
  }
  puts [format "macros: %d port cells of %s held in %s, x %.1f to %.1f um" [llength [lsort -unique $cells]] $pattern \
    $name [expr {$x - $width / 2}] [expr {$x + $width / 2}]]
}

# Link 1's port registers stand near x = 300 um, below the east end of the pins that the late change gives link 1
hold_port_registers link1_registers mesh1_* $link1_registers_x $link1_registers_width

# Link 0's port registers stand at the link end against the east edge, as the plan's port budgets assume
if {[info exists link0_registers_east]} {
  set core_east [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  hold_port_registers link0_registers mesh0_* [expr {$core_east - $link0_registers_east}] $link0_registers_width
}

# Add taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

write_db $out/2_3_macros.odb
