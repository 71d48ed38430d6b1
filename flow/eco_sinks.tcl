# Clock sinks far from their leaf buffer, sourced by flow/eco_hold.tcl at the cluster (ECO_SINKS=1) inside its
# incremental global route, with the routed layout's extracted wires loaded. The sinks moved here are on nets whose
# pins change, so the ECO routes them again with its own repairs.

set dbu [$block getDbUnitsPerMicron]

# Find the clock nets that buffers drive, and among them the leaf nets, whose loads are only registers, clock
# gates and the tree's dummy loads
proc box_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc clock_source {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}
set buffered {}
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set leaf 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![string match clkload* [[$iterm getInst] getName]]} {
      set leaf [expr {$leaf && ![$master isBlock] && ![string match BUF* [$master getName]] &&
                      ![string match INV* [$master getName]]}]
    }
  }
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set entry [list $net $driver [clock_source $net] {*}[box_centre [$driver getInst]]]
  lappend buffered $entry
  if {$leaf} {
    lappend leaves $entry
  }
}
puts "eco_sinks: [llength $buffered] buffered clock nets, [llength $leaves] of them leaves"

# Move each sink further than this from its buffer to a leaf within that reach and behind the same clock gate or
# port, the one whose buffer's output comes closest to the sink's own arrival, if that is within the gap below.
# The tree builder hung a few registers and clock gates on leaf buffers up to 185 um away, and their clock pins had
# up to 126 ps of slew at TT against 60 ps (run 019).
set sink_move_distance 50.0
set sink_arrival_gap 30.0
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set moves {}
foreach entry $buffered {
  lassign $entry net driver root dx dy
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {$iterm eq $driver || [string match clkload* [$inst getName]] || [$master isBlock] ||
        [string match BUF* [$master getName]] || [string match INV* [$master getName]]} continue
    lassign [box_centre $inst] sx sy
    set distance [expr {(abs($sx - $dx) + abs($sy - $dy)) / $dbu}]
    if {$distance <= $sink_move_distance} continue
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    set best {}
    foreach other $leaves {
      lassign $other other_net other_driver other_root ox oy
      set other_distance [expr {(abs($sx - $ox) + abs($sy - $oy)) / $dbu}]
      if {$other_net eq $net || $other_root ne $root || $other_distance > $sink_move_distance} continue
      set gap [expr {abs([get_property [pin_of $other_driver] arrival_max_rise] - $arrival)}]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $other_distance $other_net]
      }
    }
    if {$best eq {} || [lindex $best 0] > $sink_arrival_gap} {
      puts [format "eco_sinks: %s stays %.1f um from its buffer, no leaf within reach and %.0f ps" [$inst getName] \
        $distance $sink_arrival_gap]
      continue
    }
    lassign $best gap new_distance new_net
    puts [format "eco_sinks: %s moves from %s (%.1f um) to %s (%.1f um), arrival %.1f ps apart" [$inst getName] \
      [$net getName] $distance [$new_net getName] $new_distance $gap]
    lappend moves [list $iterm $new_net]
  }
}

# Move the sinks, and note the nets that they leave and join
set eco_sink_nets {}
foreach move $moves {
  lassign $move iterm new_net
  dict set eco_sink_nets [[$iterm getNet] getName] 1
  dict set eco_sink_nets [$new_net getName] 1
  $iterm disconnect
  $iterm connect $new_net
}
puts "eco_sinks: [llength $moves] sinks moved"
