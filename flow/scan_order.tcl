# Scan chain order by clock arrival

# Reorder each chain's flops from the latest clock arrival to the earliest, leaf by leaf, keeping the placed order
# inside a leaf. Each shift path then runs from a later clock to an earlier or equal one, so it meets hold without
# hold buffers. Needs the SDC read with the tree built, and out, block and dbu set.
set arrivals {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set time [tcl::mathfunc::max {*}[dict values $corners]]
    dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] $time
  }
}

# Read the placed chains
set chains {}
set chain_clock {}
set handle [open $out/scan_chains_placed.tsv]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position name clock
  dict lappend chains $chain $name
  dict set chain_clock $chain $clock
}

# Find the port buffer's input, or the port itself, that the chain's last flop feeds
# Only the buffer that drives the port is moved, because repair buffers between it and the last flop can also feed
# functional logic.
proc chain_output {port} {
  global block
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [list iterm [[$driver getInst] findITerm A]]
  }
  return [list bterm $bterm]
}

dict for {port names} $chains {
  set insts {}
  set keyed {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan: no instance $name in chain $port"
    }
    lappend insts $inst
    set leaf [[[$inst findITerm CLK] getNet] getName]
    lappend keyed [list $inst $leaf [llength $keyed]]
    if {![dict exists $arrivals $name]} {
      error "scan: no clock arrival for $name"
    }
    dict set leaf_time $leaf [dict get $arrivals $name]
  }

  # Order leaves by their latest arrival, descending
  set ranked {}
  foreach entry $keyed {
    lassign $entry inst leaf index
    lappend ranked [list $inst [dict get $leaf_time $leaf] $leaf $index]
  }
  set ranked [lsort -integer -index 3 $ranked]
  set ranked [lsort -index 2 $ranked]
  set ranked [lsort -real -decreasing -index 1 $ranked]

  # Keep a synchronizer's first stage off the chain's end, where its output would reach a port
  set end [expr {[llength $ranked] - 1}]
  while {$end > 0 && [string match *first_stage* [[lindex $ranked $end 0] getName]]} {
    incr end -1
  }
  if {$end < [llength $ranked] - 1} {
    set ranked [concat [lreplace $ranked $end $end] [list [lindex $ranked $end]]]
  }

  # Restitch
  set first_si [[lindex $insts 0] findITerm SI]
  set input_net [$first_si getNet]
  set output [chain_output $port]
  set previous $input_net
  set position 0
  foreach entry $ranked {
    set inst [lindex $entry 0]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    incr position
  }

  lassign $output kind term
  $term disconnect
  $term connect $previous
  set spread [expr {([lindex $ranked 0 1] - [lindex $ranked end 1]) * 1e12}]
  puts [format "scan: chain %s ordered by arrival, %d flops, %.0f ps from first to last" $port $position $spread]
}
