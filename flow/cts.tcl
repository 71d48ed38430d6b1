# Clock tree

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $out/3_place.odb
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]

# Estimate clock wires on M5 and signal wires as placement did
source $kit/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists signal_layers]} {
  set_wire_rc -signal -layers $signal_layers
}
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDF* */ICG* */DFFHQx4*}]
set block [ord::get_db_block]

# Take the macros' clock pins off the tree while it is built
# The tree builder would put the macros on one macro tree with the clock gates. In the tile that clocks the SRAMs about
# as late as the flops, and in the cluster it balances the tiles' insertion delay by long chains of delay buffers
# ahead of the clock gates, whose error spread the spine's registers over 350 ps.
set trunk_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $trunk_masters [$master getName]]} continue
  set pin [$inst findITerm $trunk_pin]
  dict set trunk_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $trunk_clocks] macro clock pins taken off"

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels \
  {*}$cts_options

# Clock the macros from the clock port through a trunk of their own
# In the tile the SRAMs' inputs need 50 ps of hold and the SRAMs lie farthest from the clock pin, so their trunk clocks
# them ahead of the flops. In the cluster the trunk reaches the tiles' pins, and the two trees are balanced below.
set dbu [$block getDbUnitsPerMicron]
if {[dict size $trunk_clocks]} {
  set port_net [[$block findBTerm $trunk_port] getNet]
  set xs {}
  set ys {}
  dict for {name net_name} $trunk_clocks {
    lassign [[[$block findInst $name] findITerm $trunk_pin] getAvgXY] found px py
    lappend xs $px
    lappend ys $py
  }
  set trunk_net [odb::dbNet_create $block macro_clk_trunk]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_root] macro_clkbuf_trunk]
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $trunk setPlacementStatus PLACED

  # Branch the trunk as a binary tree over the macros' columns, with each fork midway between its halves, so that
  # every macro pin lies at the same wire length and buffer depth from the root
  set column_nets {}
  if {[info exists trunk_tree] && $trunk_tree} {
    set columns {}
    dict for {name net_name} $trunk_clocks {
      lassign [[[$block findInst $name] findITerm $trunk_pin] getAvgXY] found px py
      dict lappend columns [expr {int(round($px / double($dbu)))}] $py
    }
    set column_xs [lsort -integer [dict keys $columns]]
    set fork_y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    proc trunk_fork {xs from_net level} {
      global block dbu fork_y trunk_buffer column_nets
      set x [expr {int(([lindex $xs 0] + [lindex $xs end]) * $dbu / 2)}]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] macro_clkbuf_fork_${level}_$x]
      set net [odb::dbNet_create $block macro_clk_fork_${level}_$x]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $from_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $fork_y
      $buffer setPlacementStatus PLACED
      if {[llength $xs] == 1} {
        dict set column_nets [lindex $xs 0] $net
        return
      }
      set half [expr {[llength $xs] / 2}]
      trunk_fork [lrange $xs 0 [expr {$half - 1}]] $net [expr {$level + 1}]
      trunk_fork [lrange $xs $half end] $net [expr {$level + 1}]
    }
    set half [expr {[llength $column_xs] / 2}]
    trunk_fork [lrange $column_xs 0 [expr {$half - 1}]] $trunk_net 1
    trunk_fork [lrange $column_xs $half end] $trunk_net 1
    puts "cts: trunk forked over [llength $column_xs] macro columns"
  }
  set index 0
  dict for {name net_name} $trunk_clocks {
    set pin [[$block findInst $name] findITerm $trunk_pin]
    lassign [$pin getAvgXY] found px py
    set leaf_net [odb::dbNet_create $block macro_clk_$index]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer] macro_clkbuf_$index]
    set column [expr {int(round($px / double($dbu)))}]
    [$buffer findITerm A] connect [expr {[dict exists $column_nets $column] ? [dict get $column_nets $column] : $trunk_net}]
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    $buffer setLocation [expr {int($px + $trunk_offset_x * $dbu)}] [expr {int($py + $trunk_offset_y * $dbu)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "cts: $index macros clocked through macro_clk_trunk"
}

# Repair long clock wires and legalize the tree's buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement
global_connect

# Report the tree's latencies and skew
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $reports/4_1_tree.skew.rpt
report_clock_latency > $reports/4_1_tree.latency.rpt

# Chain delay buffers ahead of the given inputs, all fed from one net
proc delay_chain {inputs from_net count prefix master_name} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  lassign [[[lindex $inputs 0] getInst] getLocation] x y
  set net $from_net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set next [odb::dbNet_create $block ${prefix}_net_$index]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  if {$count} {
    foreach input $inputs {
      $input disconnect
      $input connect $net
    }
  }
}

# Pad the register tree's early branches to its latest register
if {[info exists pad_buffer]} {
  source flow/cts_pad.tcl
}

# Balance the register tree against the macros behind the trunk
if {$trunk_balance && [dict size $trunk_clocks]} {
  source flow/cts_balance.tcl
}

# Reorder the scan chains by clock arrival
source flow/scan_order.tcl

write_db $out/4_1_tree.odb
