# Clock balance between the register tree and the macro trunk

# The macros' flops see the clock their insertion delay after their pin, as the slow timing view states. Delay
# buffers go ahead of whichever tree is earlier at the slow corner, between the port and that tree's root. Needs the
# SDC read with the tree built, and block, dbu and trunk set.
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

# Find the inputs that the register trees hang from on the net that feeds the trunk. That is the port net, or the
# output of a buffer that the long-wire repair put ahead of both trees: a chain ahead of that buffer delayed both
# trees alike and left the tiles' flops 77 ps after the spine's registers (first try of run 020).
set fork_net [[$trunk findITerm A] getNet]
set register_roots {}
foreach iterm [$fork_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne [$trunk getName]} {
    lappend register_roots $iterm
  }
}
if {![llength $register_roots]} {
  error "cts: no register tree found beside the trunk on [$fork_net getName]"
}
set delayed [expr {$registers < $macros ? $register_roots : [list [$trunk findITerm A]]}]
set count [expr {int(round(abs($macros - $registers) / $balance_step))}]

# Chain delay buffers beside the earlier tree's root, legalize and measure again. A chain that drives several roots
# takes longer than its step a buffer (4 buffers moved the registers 118 ps against the trunk in the first try of run
# 020), so a chain that misses by more than a step is taken out and built again at the measured delay a buffer.
set before [expr {$registers - $macros}]
for {set pass 1} {1} {incr pass} {
  delay_chain $delayed $fork_net $count clk_balance_$pass $balance_buffer
  detailed_placement
  global_connect
  estimate_parasitics -placement
  lassign [tree_means $insertion] registers macros
  set after [expr {$registers - $macros}]
  puts [format "cts: pass %d, %d balance buffers ahead of %s, registers %.0f ps, macro flops %.0f ps" $pass $count \
    [lmap input $delayed {[$input getInst] getName}] $registers $macros]
  if {abs($after) <= $balance_step || $count == 0 || $pass == 3} break
  set each [expr {abs($after - $before) / $count}]
  set next [expr {int(round(abs($before) / $each))}]
  if {$next == $count} break
  # Take the chain out again
  foreach input $delayed {
    $input disconnect
    $input connect $fork_net
  }
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_destroy [$block findInst clk_balance_${pass}_$index]
    odb::dbNet_destroy [$block findNet clk_balance_${pass}_net_$index]
  }
  set count $next
}

# Stop the stage if the two trees are still apart by more than two balance steps
if {abs($registers - $macros) > 2 * $balance_step} {
  error [format "cts: trees still %.0f ps apart after the balance" [expr {abs($registers - $macros)}]]
}
