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

# Take the SRAMs' clock pins off the tree while it is built
# The tree builder would put the SRAMs on one macro tree with the clock gates, about as late as the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$sram_clock_root eq "" || ![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins taken off"

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable -balance_levels \
  {*}$cts_options

# Clock the SRAMs from the clock port through a trunk of their own
# The SRAMs' inputs need 50 ps of hold, and the SRAMs lie farthest from the clock pin. A short trunk from the port clocks
# them ahead of the flops, so their inputs meet hold without a chain of hold buffers at every pin.
set dbu [$block getDbUnitsPerMicron]
if {[dict size $sram_clocks]} {
  set port_net [[$block findBTerm $sram_clock_port] getNet]
  set xs {}
  set ys {}
  dict for {name net_name} $sram_clocks {
    lassign [[[$block findInst $name] findITerm clk] getAvgXY] found px py
    lappend xs $px
    lappend ys $py
  }
  set trunk_net [odb::dbNet_create $block sram_clk_trunk]
  $trunk_net setSigType CLOCK
  set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_root] sram_clkbuf_trunk]
  [$trunk findITerm A] connect $port_net
  [$trunk findITerm Y] connect $trunk_net
  $trunk setLocation [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  $trunk setPlacementStatus PLACED
  set index 0
  dict for {name net_name} $sram_clocks {
    set pin [[$block findInst $name] findITerm clk]
    lassign [$pin getAvgXY] found px py
    set leaf_net [odb::dbNet_create $block sram_clk_$index]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clkbuf_$index]
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $leaf_net
    $pin connect $leaf_net
    $buffer setLocation [expr {int($px) - 2 * $dbu}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "cts: $index SRAMs clocked through sram_clk_trunk"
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

# Reorder the scan chains by clock arrival
source flow/scan_order.tcl

write_db $out/4_1_tree.odb
