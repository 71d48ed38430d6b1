# Clock balance between the register tree and the macro trunk

# The macros' flops see the clock their insertion delay after their pin, as the slow timing view states. Delay
# buffers go ahead of whichever tree is earlier at the slow corner, between the port and that tree's root. Needs the
# SDC read with the tree built, and block, dbu, port_net and trunk set.
proc view_insertion {} {
  set handle [open $::env(TILE_VIEWS)/l2c_tile_slow.lib]
  set text [read $handle]
  close $handle
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "cts: no max_clock_tree_path in the tile's slow view"
  }
  return $value
}

# Mean slow-corner arrival at the registers and at the macros' flops, in ps
proc tree_means {insertion} {
  global trunk_port
  set registers {}
  set macros {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne $trunk_port} continue
    dict for {pin corners} $pins {
      if {![dict exists $corners slow]} continue
      set time [expr {[dict get $corners slow] * 1e12}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend macros [expr {$time + $insertion}]
      } else {
        lappend registers $time
      }
    }
  }
  if {![llength $registers] || ![llength $macros]} {
    error "cts: no registers or no macros found on $trunk_port"
  }
  return [list [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}] \
    [expr {[tcl::mathop::+ {*}$macros] / [llength $macros]}]]
}

# Slow-corner arrival at each macro's clock pin, in ps
proc macro_arrivals {} {
  global trunk_port
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne $trunk_port} continue
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[dict exists $corners slow] && [[$inst getMaster] isBlock]} {
        dict set found [$inst getName] [expr {[dict get $corners slow] * 1e12}]
      }
    }
  }
  return $found
}

# Delay the nearer macros' branches to meet the farthest one, since the trunk reaches them over unequal wires
set arrivals [macro_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set added 0
dict for {name time} $arrivals {
  set count [expr {int(round(($latest - $time) / $balance_step))}]
  set input [[[[[[$block findInst $name] findITerm $trunk_pin] getNet] getFirstOutput] getInst] findITerm A]
  delay_chain [list $input] [$input getNet] $count clk_branch_[llength [$block getInsts]] $balance_buffer
  incr added $count
}
puts [format "cts: %d delay buffers on the macro branches, which spread over %.0f ps" $added \
  [expr {$latest - [tcl::mathfunc::min {*}[dict values $arrivals]]}]]
detailed_placement
global_connect
estimate_parasitics -placement

set insertion [view_insertion]
lassign [tree_means $insertion] registers macros
puts [format "cts: mean arrival at SS, registers %.0f ps, macro flops %.0f ps (insertion %.0f ps)" $registers $macros $insertion]

# Find the inputs that the register trees hang from on the port net
set register_roots {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$trunk getName]} {
    lappend register_roots $iterm
  }
}
if {![llength $register_roots]} {
  error "cts: no register tree found on [$port_net getName]"
}
set delayed [expr {$registers < $macros ? $register_roots : [list [$trunk findITerm A]]}]
set gap [expr {abs($macros - $registers)}]
set count [expr {int(round($gap / $balance_step))}]

# Chain delay buffers beside the earlier tree's root
delay_chain $delayed $port_net $count clk_balance $balance_buffer
puts [format "cts: %d balance buffers ahead of %s for a gap of %.0f ps" $count \
  [lmap input $delayed {[$input getInst] getName}] $gap]

# Legalize and measure again
detailed_placement
global_connect
estimate_parasitics -placement
lassign [tree_means $insertion] registers macros
puts [format "cts: after balance, registers %.0f ps, macro flops %.0f ps" $registers $macros]
