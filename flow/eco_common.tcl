# Procedures shared by the routed-layout ECO stages
# Each stage notes the cells and nets first, edits, then places and routes only what changed.

# Each net's pins, by cell, pin and master
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Each cell's master and place
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] "[[$inst getMaster] getName] [$inst getLocation]"
  }
  return $cells
}

# Legalize the new, resized and moved cells, holding every other cell where it is
proc eco_place {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq "[[$inst getMaster] getName] [$inst getLocation]"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}

# Strip the wires of every net whose pins changed, and of every net with a wire on M1 or M2 within 0.2 um of a new,
# resized or moved cell: the router can find no access to a pin beside a newly placed cell while an old wire stays
# there. Stripping every net of each cell within 2 um instead took 52,256 nets for 3,378 changed cells on the
# cluster (run 022). Returns the number of cells changed and of nets stripped.
proc eco_strip {block cells pins_before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [dict get $cells $name] ne "[[$inst getMaster] getName] [$inst getLocation]"} {
      lappend changed [$inst getBBox]
    }
  }
  set stripped [eco_nets_over $block $changed [expr {round(0.2 * [$block getDbUnitsPerMicron])}]]
  dict for {name pins} [eco_net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      dict set stripped $name 1
    }
  }
  foreach name [dict keys $stripped] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [list [llength $changed] [dict size $stripped]]
}

# The signal nets with a wire shape on M1 or M2, or a via from them, within reach of one of the boxes: the wires
# that can block a pin's access. The boxes are binned on a 10 um grid.
proc eco_nets_over {block boxes reach} {
  set bin [expr {10 * [$block getDbUnitsPerMicron]}]
  set bins {}
  set index 0
  foreach box $boxes {
    set x0 [expr {([$box xMin] - $reach) / $bin}]
    set x1 [expr {([$box xMax] + $reach) / $bin}]
    set y0 [expr {([$box yMin] - $reach) / $bin}]
    set y1 [expr {([$box yMax] + $reach) / $bin}]
    for {set x $x0} {$x <= $x1} {incr x} {
      for {set y $y0} {$y <= $y1} {incr y} {
        dict lappend bins $x,$y $index
      }
    }
    incr index
  }
  set nets {}
  set shape [odb::dbWirePathShape]
  set path [odb::dbWirePath]
  set paths [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    $paths begin $wire
    set hit 0
    while {!$hit && [$paths getNextPath $path]} {
      while {!$hit && [$paths getNextShape $shape]} {
        set rect [$shape cget -shape]
        if {[$rect isVia]} {
          set via [$rect getTechVia]
          if {$via eq "NULL"} {
            set via [$rect getVia]
          }
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[$rect getTechLayer] getName]
        }
        if {$layer ni {M1 M2}} continue
        for {set x [expr {[$rect xMin] / $bin}]} {!$hit && $x <= [$rect xMax] / $bin} {incr x} {
          for {set y [expr {[$rect yMin] / $bin}]} {!$hit && $y <= [$rect yMax] / $bin} {incr y} {
            if {![dict exists $bins $x,$y]} continue
            foreach i [dict get $bins $x,$y] {
              set near [lindex $boxes $i]
              if {[$rect xMax] + $reach < [$near xMin] || [$rect xMin] - $reach > [$near xMax] ||
                  [$rect yMax] + $reach < [$near yMin] || [$rect yMin] - $reach > [$near yMax]} continue
              set hit 1
              break
            }
          }
        }
      }
    }
    if {$hit} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# Detailed routing of the stripped nets. A reloaded routed layout can leave a pin that the first route reached
# with no access point (DRT-1231), even with no net changed. There the wires of every net that comes within
# 0.1 um of that pin are stripped too and the routing runs again, at most three times unless eco_route_rounds says
# otherwise; any other error stops the stage. Stripping every net of the cells within 2 um instead took 181 nets on
# the tile and 215 on the cluster, many of them long, and the cluster's route then read 3,771 violations after its
# first pass (run 022).
proc eco_route {block drc_report args} {
  set reach [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1 {*}$args} err]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      lappend pins $pin
    }
    set rounds [expr {[info exists ::eco_route_rounds] ? $::eco_route_rounds : 3}]
    if {$err ne "DRT-1231" || $pins eq {} || $round > $rounds} {
      error "eco: detailed routing stopped in round $round: $err"
    }
    set boxes {}
    foreach pin $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"} {
        error "eco: no cell pin for $pin"
      }
      lappend boxes [$iterm getBBox]
    }
    set nets [eco_nets_over $block $boxes $reach]
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round $round stopped on [join $pins {, }] with no access point; [dict size $nets] nets over them stripped"
  }
}

# Route an ECO's layout in detail and write it as ECO_TO (5_3_eco unless named). With ECO_END_ITER the route stops
# after that pass, and a second part routes on from ECO_TO (flow/route_detail.tcl), as the route stage's two parts do.
proc eco_route_write {block reports out} {
  set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_3_eco"}]
  set options {}
  if {[info exists ::env(ECO_END_ITER)]} {
    lappend options -droute_end_iter $::env(ECO_END_ITER) -save_guide_updates
  }
  eco_route $block $reports/${to}_drc.rpt {*}$options
  write_db $out/$to.odb
}

# Take the wires off every signal and clock net, so that the layout is routed afresh; returns the number of nets
proc eco_wires_off {block} {
  set n 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr n
  }
  return $n
}

# The centre of the box around a clock net's sinks, without the tree's dummy loads; empty unless every sink is a
# register or clock gate. The box's centre, not the sinks' mean, shortens the wire to the farthest sink, whose slew is
# what the limit judges: with the mean, a leaf of seven flops kept its buffer 24 um from one of them and that
# pin had 64 ps of slew at TT (run 016, tile built clean).
proc eco_leaf_centre {net} {
  set x0 {}; set x1 {}; set y0 {}; set y1 {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      return {}
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$x0 eq {}} {
      set x0 $x; set x1 $x; set y0 $y; set y1 $y
    }
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  if {$x0 eq {}} {
    return {}
  }
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
proc eco_move_leaves {block distance} {
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [$inst isDoNotTouch]} continue
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set centre [eco_leaf_centre $net]
    if {$centre eq {}} continue
    lassign $centre cx cy
    set box [$inst getBBox]
    set dist [expr {(abs(([$box xMin] + [$box xMax]) / 2.0 - $cx) + abs(([$box yMin] + [$box yMax]) / 2.0 - $cy)) / $dbu}]
    if {$dist <= $distance} continue
    puts [format "eco_clock: %s moves %.1f um to its %s sinks" [$inst getName] $dist [$net getName]]
    set x [expr {round($cx - [$master getWidth] / 2.0)}]
    set y [expr {round($cy - [$master getHeight] / 2.0)}]
    $inst setLocation $x $y
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[string match clkload* [$load getName]]} {
        $load setLocation $x $y
      }
    }
    incr moved
  }
  return $moved
}

# Set the global router's layer adjustments from the settings (routing_adjustment, routing_layer_adjustments), and
# return its options for critical nets (grt_critical_percent), which it ranks on wires estimated from placement
proc grt_settings {} {
  set_global_routing_layer_adjustment M2-$::top_layer $::routing_adjustment
  # Layers named in routing_layer_adjustments take their own adjustment
  if {[info exists ::routing_layer_adjustments]} {
    dict for {layer adjustment} $::routing_layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  if {![info exists ::grt_critical_percent]} {
    return {}
  }
  # Estimate wires for the router's critical nets, which take the layers of least resistance
  set_wire_rc -clock -layer M5
  if {[info exists ::signal_layers]} {
    set_wire_rc -signal -layers $::signal_layers
  }
  estimate_parasitics -placement
  return [list -critical_nets_percentage $::grt_critical_percent -resistance_aware]
}

# Read the masters named in grt_core_masters as CORE, or as BLOCK again. The global router takes every layer away
# over an instance of a BLOCK class, whatever its abstract holds, which closed M7 over the tiles (run 015); read as
# CORE, only the abstract's obstructions block it. Placement and detailed routing see the masters as BLOCK.
proc grt_master_class {type} {
  if {![info exists ::grt_core_masters]} {
    return
  }
  foreach name $::grt_core_masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "grt_master_class: no master $name"
    }
    $master setType $type
  }
}
