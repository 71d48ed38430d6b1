# Bank tile, functional mode

# clk_l2
create_clock -name clk_l2 -period 1176 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# Test controls
# scan_en is low in use, so every clock gate follows its enable and every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in use, so the SRAMs can be written.
set_case_analysis 0 [get_ports test_mode]

source constraints/l2c_tile.common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_l2]

# Search broadcast from the column register
set_input_delay {*}$outside -max 260 [get_ports bcast_*]
set_input_delay {*}$outside -min 0 [get_ports bcast_*]

# Reset from the spine's reset tree
set_input_delay {*}$outside -max 470 [get_ports rst_l2_n]
set_input_delay {*}$outside -min 0 [get_ports rst_l2_n]

# Acknowledge to the hub's capture register
set_output_delay {*}$outside -max 400 [get_ports ack_*]
set_output_delay {*}$outside -min 0 [get_ports ack_*]

# Flits and credits to and from the column slice
set flit_inputs [get_ports {flit_rx_valid flit_rx_vc flit_rx_flit* flit_tx_credit}]
set flit_outputs [get_ports {flit_tx_valid flit_tx_vc flit_tx_flit* flit_rx_credit}]
set_input_delay {*}$outside -max 260 $flit_inputs
set_input_delay {*}$outside -min 0 $flit_inputs
set_output_delay {*}$outside -max 200 $flit_outputs
set_output_delay {*}$outside -min 0 $flit_outputs

# Configuration and events, retimed in the column slice
set_input_delay {*}$outside -max 260 [get_ports cfg_*]
set_input_delay {*}$outside -min 0 [get_ports cfg_*]
set_output_delay {*}$outside -max 200 [get_ports evt_*]
set_output_delay {*}$outside -min 0 [get_ports evt_*]

# Scan data, which carries nothing in use, as the configuration and event ports
set_input_delay {*}$outside -max 260 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
