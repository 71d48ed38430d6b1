# Cluster, functional mode

# clk_l2
create_clock -name clk_l2 -period 1176 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# clk_fab
create_clock -name clk_fab -period 5000 [get_ports clk_fab]
set_clock_uncertainty -setup 150 [get_clocks clk_fab]
set_clock_uncertainty -hold 8 [get_clocks clk_fab]

# Register block crossings
# clk_fab and clk_l2 are asynchronous. The handshake request and acknowledge cross through l2c_sync, and the data
# they qualify is held stable until the far side has taken it, so every crossing is bounded to one clk_l2 period.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_l2]
# The acknowledge and read data back to the AHB side follow the same handshake.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks clk_l2] -to [get_clocks clk_fab]
# Hold is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_l2]
# The same holds for the way back, whose data is held until the AHB side has taken it.
set_false_path -hold -from [get_clocks clk_l2] -to [get_clocks clk_fab]

# Test controls
# scan_en is low in use, so every clock gate follows its enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in use, so the reset synchronizers drive the reset tree and the SRAMs can be written.
set_case_analysis 0 [get_ports test_mode]

source constraints/l2c_cluster.common.sdc

# Asynchronous resets
# rst_l2_n and rst_fab_n assert at once and are released through l2c_reset_sync, so their paths are bounded to one
# clk_l2 period.
set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_l2_n rst_fab_n}]
# Hold is meaningless for an input with no clock.
set_false_path -hold -from [get_ports {rst_l2_n rst_fab_n}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set l2_outside [at_mean_arrival clk_l2]
set fab_outside [at_mean_arrival clk_fab]

# Core request and response
set core_inputs [get_ports -filter "direction == input" core_*]
set core_outputs [get_ports -filter "direction == output" core_*]
set_input_delay {*}$l2_outside -max 470 $core_inputs
set_input_delay {*}$l2_outside -min 0 $core_inputs
set_output_delay {*}$l2_outside -max 470 $core_outputs
set_output_delay {*}$l2_outside -min 0 $core_outputs

# Home directory
set hdir_inputs [get_ports -filter "direction == input" hdir_*]
set hdir_outputs [get_ports -filter "direction == output" hdir_*]
set_input_delay {*}$l2_outside -max 590 $hdir_inputs
set_input_delay {*}$l2_outside -min 0 $hdir_inputs
set_output_delay {*}$l2_outside -max 590 $hdir_outputs
set_output_delay {*}$l2_outside -min 0 $hdir_outputs

# Mesh links 0 and 1
set mesh_inputs [get_ports -filter "direction == input" mesh*]
set mesh_outputs [get_ports -filter "direction == output" mesh*]
set_input_delay {*}$l2_outside -max 530 $mesh_inputs
set_input_delay {*}$l2_outside -min 0 $mesh_inputs
set_output_delay {*}$l2_outside -max 530 $mesh_outputs
set_output_delay {*}$l2_outside -min 0 $mesh_outputs

# AHB-Lite on clk_fab
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fab_outside -max 2500 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 2500 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# Scan data, which carries nothing in use, with most of the cycle inside for its 1 mm legs
# Scan stitching gives the clock with the fewest flops, clk_fab, the first of the spine's four chains (port
# 4 x BANKS, after the tiles' chains), so that chain's ports are timed on clk_fab and the rest on clk_l2.
set scan_fab_index [expr {[llength [get_ports scan_in*]] - 4}]
set scan_fab_in {}
set scan_l2_in {}
foreach port [get_ports scan_in*] {
  if {[get_name $port] eq "scan_in\[$scan_fab_index\]"} {
    lappend scan_fab_in $port
  } else {
    lappend scan_l2_in $port
  }
}
set scan_fab_out {}
set scan_l2_out {}
foreach port [get_ports scan_out*] {
  if {[get_name $port] eq "scan_out\[$scan_fab_index\]"} {
    lappend scan_fab_out $port
  } else {
    lappend scan_l2_out $port
  }
}
if {[llength $scan_fab_in] != 1 || [llength $scan_fab_out] != 1} {
  error "no scan port pair $scan_fab_index for the clk_fab chain"
}
set_input_delay {*}$l2_outside -max 100 $scan_l2_in
set_input_delay {*}$l2_outside -min 0 $scan_l2_in
set_output_delay {*}$l2_outside -max 100 $scan_l2_out
set_output_delay {*}$l2_outside -min 0 $scan_l2_out
set_input_delay {*}$fab_outside -max 100 $scan_fab_in
set_input_delay {*}$fab_outside -min 0 $scan_fab_in
set_output_delay {*}$fab_outside -max 100 $scan_fab_out
set_output_delay {*}$fab_outside -min 0 $scan_fab_out
