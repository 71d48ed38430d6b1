# Cluster grid trials

# A trial compares grids and judges nothing. The spine's cells draw no current in it, and run 019's record says
# how each variant is given.
source flow/platform.tcl
source $::env(SETTINGS)
set out $::env(OUT_DIR)
read_db $out/2_4_pins.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
# Take the sheet and cut resistances from the kit's setRC.tcl at each layer's minimum width, and M8 and M9 at M7's
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name cluster -voltage_domains CORE -pins M9
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 9.712 -pitch 20.0 -offset 5.0
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} {
    set box [$inst getBBox]
    lappend tile_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set tile_x [lsort -real -unique $tile_x]
set c0 [expr {[lindex $tile_x 0] - $core_x}]
proc wrap {x p} { return [expr {$x - floor($x / $p) * $p}] }
# Place each M7 set from its first strap's offset to the first tile's centre
set w 0.544
foreach spec $::env(M7) {
  lassign $spec d first gap pitch
  set off [wrap [expr {$c0 + $d}] $pitch]
  add_pdn_stripe -grid cluster -layer M7 -width $w -spacing $gap -pitch $pitch -offset $off -starts_with $first
}
lassign $::env(M8) m8w m8s m8p m8o
add_pdn_stripe -grid cluster -layer M8 -width $m8w -spacing $m8s -pitch $m8p -offset $m8o
add_pdn_stripe -grid cluster -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 1.0
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch $::env(V6PITCH)
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name tiles -macro -cells l2c_tile -voltage_domains CORE -halo [list 0.54 0.54 0.54 0.54]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $::env(V6PITCH)
pdngen
foreach net {VDD VSS} {
  set n [$block findNet $net]
  set xs {}
  foreach sw [$n getSWires] { foreach b [$sw getWires] {
    if {![$b isVia] && [[$b getTechLayer] getName] eq "M7"} { lappend xs [expr {([$b xMin]+[$b xMax])/2.0/$dbu - [lindex $tile_x 0]}] }
  } }
  set near {}
  foreach x [lsort -real -unique $xs] { if {abs($x) < 12} { lappend near [format %.3f $x] } }
  puts "trial: $net M7 strap centres near tile 0 centre: $near"
}
# Feed each bump's net along every strap of that net under its 10 um pad, a point every 2 um
proc m9_straps {net_name} {
  global block dbu
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $found
}
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
proc feed {net x y} {
  global straps
  set pts {}
  foreach strap [dict get $straps $net] {
    lassign $strap lx ly ux uy
    if {$ux < $x - 5 || $lx > $x + 5 || $y < $ly || $y > $uy} continue
    for {set k 0} {$k < 5} {incr k} {
      set py [expr {$y - 5 + ($k + 0.5) * 2}]
      if {$py < $ly || $py > $uy} continue
      lappend pts [list [expr {($lx + $ux) / 2}] $py]
    }
  }
  return $pts
}
set die [$block getDieArea]
set W [expr {[$die dx] / double($dbu)}]
set H [expr {[$die dy] / double($dbu)}]
set sources [dict create VDD {} VSS {}]
set nb [dict create VDD 0 VSS 0]
lassign $::env(BUMPS) mode px py x0 y0 xmax
if {$xmax eq ""} { set xmax $W }
if {$mode eq "toml"} {
  set handle [open $out/power.toml]
  set text [read $handle]
  close $handle
  set vss_at [string first "sources.VSS" $text]
  foreach {- x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} [string range $text 0 $vss_at]] { dict lappend sources VDD [list $x $y] }
  foreach {- x y} [regexp -all -inline {"M9", ([0-9.]+), ([0-9.]+)} [string range $text $vss_at end]] { dict lappend sources VSS [list $x $y] }
} else {
  for {set row 0} {$y0 + $row * $py < $H} {incr row} {
    set y [expr {$y0 + $row * $py}]
    for {set col 0} {$x0 + $col * $px < $xmax} {incr col} {
      set x [expr {$x0 + $col * $px}]
      if {$mode eq "checker"} {
        set net [expr {($row + $col) % 2 ? "VSS" : "VDD"}]
      } else {
        set net [expr {$col % 2 ? "VSS" : "VDD"}]
      }
      dict lappend sources $net {*}[feed $net $x $y]
      dict incr nb $net
    }
  }
}
puts "trial: bumps $nb"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "l2c_tile"} { psm::set_inst_power $inst [sta::cmd_scene] 0.0856 }
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net $::env(NETS) {
  set n [$block findNet $net]
  set port [lindex [$n getBTerms] 0]
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  set pin [odb::dbBPin_create $port]
  foreach p [dict get $sources $net] {
    lassign $p x y
    odb::dbBox_create $pin [$tech findLayer M9] [expr {int(($x-1)*$dbu)}] [expr {int(($y-1)*$dbu)}] [expr {int(($x+1)*$dbu)}] [expr {int(($y+1)*$dbu)}]
  }
  $pin setPlacementStatus FIRM
  puts "trial: $net [llength [dict get $sources $net]] source points"
  analyze_power_grid -net $net -voltage_file $::env(TRIAL_OUT)/$net.voltage.csv -enable_em -em_outfile $::env(TRIAL_OUT)/$net.current.csv
}
