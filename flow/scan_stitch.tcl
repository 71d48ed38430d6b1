# Scan chain stitching

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
read_db $out/3_1_global.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source flow/scan_clock.tcl

# Collect the scan flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "scan: $clock clocks [llength $flops] scan flops"
}

# Share the chains among the clocks by flop count, at least one each
# A chain stays inside one clock, so it needs no lockup latch.
set total 0
dict for {clock flops} $domains {
  incr total [llength $flops]
}
set chains_left [llength $scan_ports]
set clocks_left [dict size $domains]
set shares {}
foreach clock [lsort -command {apply {{a b} {
  upvar domains domains
  expr {[llength [dict get $domains $a]] - [llength [dict get $domains $b]]}
}}} [dict keys $domains]] {
  incr clocks_left -1
  if {$clocks_left == 0} {
    set count $chains_left
  } else {
    set count [expr {max(1, min($chains_left - $clocks_left, int(round(double([llength [dict get $domains $clock]]) * [llength $scan_ports] / $total))))}]
  }
  dict set shares $clock $count
  incr chains_left -$count
}

# Locate a flop in microns
proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Order the flops of one stripe as a U, down its west half and up its east half, in serpentine bands
proc stripe_order {flops} {
  global scan_band
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [location $inst] 0]
  }
  set xs [lsort -real $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach inst $flops {
    lassign [location $inst] x y
    set band [expr {int(floor($y / $scan_band))}]
    set key [expr {$band % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend west [list $inst [expr {-$band}] [expr {-$key}]]
    } else {
      lappend east [list $inst $band $key]
    }
  }
  set order {}
  foreach half [list $west $east] {
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $half]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# Cut each clock's flops into stripes by x, one stripe a chain
set chains {}
set port_index 0
dict for {clock count} $shares {
  set flops {}
  foreach inst [dict get $domains $clock] {
    lappend flops [list $inst [lindex [location $inst] 0]]
  }
  set flops [lsort -real -index 1 $flops]
  set size [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $size / $count}]
    set last [expr {($chain + 1) * $size / $count - 1}]
    set stripe {}
    foreach entry [lrange $flops $first $last] {
      lappend stripe [lindex $entry 0]
    }
    set order [stripe_order $stripe]

    # Keep a synchronizer's first stage off the chain's end, where its output would reach a port
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [string match *first_stage* [[lindex $order $end] getName]]} {
      incr end -1
    }
    if {$end < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
    }
    lappend chains [list [lindex $scan_ports $port_index] $clock $order]
    incr port_index
  }
}

# Give a flop's QN a net of its own if it has none
proc output_net {inst} {
  global block
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[$inst getName]_qn"]
    $pin connect $net
  }
  return $net
}

# Stitch SI to the previous flop's QN, and the last QN to the port
set chain_file [open $out/scan_chains_placed.tsv w]
puts $chain_file "chain\tposition\tinstance\tclock"
foreach entry $chains {
  lassign $entry port clock order
  set in_term [$block findBTerm "scan_in\[$port\]"]
  set out_term [$block findBTerm "scan_out\[$port\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: $design has no scan_in\[$port\] or scan_out\[$port\]"
  }
  set previous [$in_term getNet]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst]
    puts $chain_file "$port\t$position\t[$inst getName]\t$clock"
    incr position
  }
  $out_term disconnect
  $out_term connect $previous
  puts "scan: chain $port on $clock, $position flops"
}
close $chain_file

write_db $out/3_2_stitch.odb
