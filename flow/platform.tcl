# Kit and views

set kit $::env(KIT)
set kit_lib $::env(KIT_LIB)
set_thread_count $::env(THREADS)

# Read the technology, the three cell flavours and the SRAMs
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $kit/lef/$sram.lef
}

# Read one corner, slow unless named, or several with CORNERS, cells first so that the SDC is in ps and fF
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
source $kit/liberty_suppressions.tcl
if {$corners ne ""} {
  define_corners {*}[lmap name $corners {dict get {SS slow TT typical FF fast} $name}]
}
foreach name [expr {$corners ne "" ? $corners : [list $corner]}] {
  set role [dict get {SS slow TT typical FF fast} $name]
  set scene [expr {$corners ne "" ? [list -corner $role] : {}}]
  foreach vt {LVT RVT SLVT} {
    foreach lib [glob $kit_lib/asap7sc7p5t_*_${vt}_${name}_*.lib] {
      read_liberty {*}$scene $lib
    }
  }
  foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
    read_liberty {*}$scene $kit/lib/NLDM/$sram.lib
  }

  # Read the tile's views at the cluster
  if {[info exists ::env(TILE_VIEWS)]} {
    read_liberty {*}$scene $::env(TILE_VIEWS)/l2c_tile_$role.lib
  }
}
if {[info exists ::env(TILE_VIEWS)]} {
  read_lef $::env(TILE_VIEWS)/l2c_tile.lef
}

# Read the additions that a level's timing repair takes on top of its functional constraints, where it has any
proc read_repair_constraints {design} {
  set file constraints/$design.repair.sdc
  if {[file exists $file]} {
    read_sdc $file
  }
}
