# Clock leaf padding

# The tree builder balances gated branches against free ones coarsely, so the spine's registers spread over about
# 300 ps at SS (run 016). Delay buffers go ahead of each branch whose latest register is earlier than the tree's
# latest, at the highest branch that is early as a whole, in passes that measure again after each one. Needs the SDC
# read with the tree built, and block and trunk_port set.

# Slow-corner arrival at each register clock pin of the port's clock, in ps, by pin
proc register_arrivals {} {
  global trunk_port
  set found {}
  dict for {clock pins} [::clock_arrival::latencies] {
    if {$clock ne $trunk_port} continue
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $corners slow] || [[[$iterm getInst] getMaster] isBlock]} continue
      dict set found $iterm [expr {[dict get $corners slow] * 1e12}]
    }
  }
  return $found
}

# Give the clock input of the instance that drives a net, or NULL at a port
proc clock_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Map the tree: each net's parent net, children and latest register below it
proc tree_map {arrivals} {
  global block
  set parents {}
  set latest {}
  dict for {clock_pin time} $arrivals {
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
      set net_name [$net getName]
      if {![dict exists $latest $net_name] || [dict get $latest $net_name] < $time} {
        dict set latest $net_name $time
      }
      if {[dict exists $parents $net_name]} {
        set net [dict get $parents $net_name]
        set net [expr {$net eq "" ? "NULL" : [$block findNet $net]}]
        continue
      }
      set input [clock_input $net]
      set parent [expr {$input eq "NULL" ? "" : [[$input getNet] getName]}]
      dict set parents $net_name $parent
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
  set children {}
  dict for {net_name parent} $parents {
    dict lappend children $parent $net_name
  }
  return [list $parents $children $latest]
}

# Pad a branch to the target, then its children by what is left
proc pad_branch {net_name shift} {
  global block pad_target pad_step pad_buffer pad_children pad_latest pad_buffers pad_branches
  set gap [expr {$pad_target - [dict get $pad_latest $net_name] - $shift}]
  set count [expr {int(floor($gap / $pad_step))}]
  set net [$block findNet $net_name]
  set input [clock_input $net]
  if {$count > 0 && $input ne "NULL"} {
    delay_chain [list $input] [$input getNet] $count clk_pad_[incr pad_branches] $pad_buffer
    incr pad_buffers $count
    set shift [expr {$shift + $count * $pad_step}]
  }
  if {[dict exists $pad_children $net_name]} {
    # A net that clocks registers beside later branches (clock gates, as the tree builder mixes them without
    # insertion delay) can't be padded as a whole: put the registers behind a delay chain of their own
    if {$::pad_mixed_nets && [dict exists $::pad_sinks $net_name]} {
      set sinks [dict get $::pad_sinks $net_name]
      set latest [tcl::mathfunc::max {*}[dict values $sinks]]
      set count [expr {int(floor(($pad_target - $latest - $shift) / $pad_step))}]
      if {$count > 0} {
        delay_chain [dict keys $sinks] $net $count clk_pad_[incr pad_branches] $pad_buffer
        incr pad_buffers $count
        incr ::pad_split_nets
      }
    }
    foreach child [dict get $pad_children $net_name] {
      pad_branch $child $shift
    }
  }
}

# Registers on each clock net, with their arrival
proc net_sinks {arrivals} {
  set sinks {}
  dict for {clock_pin time} $arrivals {
    if {[string match ICG* [[[$clock_pin getInst] getMaster] getName]]} continue
    dict set sinks [[$clock_pin getNet] getName] $clock_pin $time
  }
  return $sinks
}

set pad_buffers 0
set pad_branches 0
set pad_split_nets 0
set pad_mixed_nets [expr {[info exists pad_mixed] && $pad_mixed}]
set arrivals [register_arrivals]
set pad_target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "cts: %d registers from %.0f to %.0f ps at SS before padding" [dict size $arrivals] \
  [tcl::mathfunc::min {*}[dict values $arrivals]] $pad_target]
for {set pass 1} {$pass <= $pad_passes} {incr pass} {
  lassign [tree_map $arrivals] parents pad_children pad_latest
  set pad_sinks [net_sinks $arrivals]
  set before $pad_buffers
  foreach root [dict get $pad_children ""] {
    pad_branch $root 0.0
  }
  detailed_placement
  global_connect
  estimate_parasitics -placement
  set arrivals [register_arrivals]
  puts [format "cts: padding pass %d added %d buffers, registers now %.0f to %.0f ps at SS, %d mixed nets split" \
    $pass [expr {$pad_buffers - $before}] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $pad_split_nets]
}
