# Cluster, scan shift

# Both clocks at the tester's 100 MHz
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
set_clock_uncertainty -setup 150 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Crossings
# Every scan chain stays inside one clock, so the only paths between the clocks are the register block's
# functional crossings. Their flops take SI while shifting, so hold into their D pins is not checked.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_l2]
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_fab]

# Test controls
# scan_en is high while shifting, so every scan flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in every test mode, so the reset pins reach the reset tree directly.
set_case_analysis 1 [get_ports test_mode]

source constraints/l2c_cluster.common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set l2_outside [at_mean_arrival clk_l2]
set fab_outside [at_mean_arrival clk_fab]

# AHB-Lite on clk_fab
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 4000 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 4000 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Resets
# test_mode hands both reset pins straight to the reset trees, so in shift the tester drives them as it drives every
# other input: each is timed as a port of the clock whose tree it reaches, within the shift budget, hold included.
set_input_delay {*}$l2_outside -max 4000 [get_ports rst_l2_n]
set_input_delay {*}$l2_outside -min 0 [get_ports rst_l2_n]
set_input_delay {*}$fab_outside -max 4000 [get_ports rst_fab_n]
set_input_delay {*}$fab_outside -min 0 [get_ports rst_fab_n]

# Scan stitching gives the clock with the fewest flops, clk_fab, the first of the spine's four chains (port
# 4 x BANKS, after the tiles' chains), so that chain's ports are timed on clk_fab.
set scan_fab_index [expr {[llength [get_ports scan_in*]] - 4}]
set scan_fab_ports [list "scan_in\[$scan_fab_index\]" "scan_out\[$scan_fab_index\]"]
set scan_fab_in {}
set scan_fab_out {}
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_name $port] eq [lindex $scan_fab_ports 0]} {
    lappend scan_fab_in $port
  } elseif {[get_name $port] eq [lindex $scan_fab_ports 1]} {
    lappend scan_fab_out $port
  }
}
if {[llength $scan_fab_in] != 1 || [llength $scan_fab_out] != 1} {
  error "no scan port pair $scan_fab_index for the clk_fab chain"
}
set_input_delay {*}$fab_outside -max 4000 $scan_fab_in
set_input_delay {*}$fab_outside -min 0 $scan_fab_in
set_output_delay {*}$fab_outside -max 4000 $scan_fab_out
set_output_delay {*}$fab_outside -min 0 $scan_fab_out

# Every other data port on clk_l2
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match ahb_* [get_name $port]] && ![string match rst_* [get_name $port]] && [get_name $port] ni $scan_fab_ports} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match ahb_* [get_name $port]] && [get_name $port] ni $scan_fab_ports} {
    lappend outputs $port
  }
}
set_input_delay {*}$l2_outside -max 4000 $inputs
set_input_delay {*}$l2_outside -min 0 $inputs
set_output_delay {*}$l2_outside -max 4000 $outputs
set_output_delay {*}$l2_outside -min 0 $outputs
