# Bank tile, scan shift

# clk_l2 at the tester's 100 MHz
create_clock -name clk_l2 -period 10000 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]

# Test controls
# scan_en is high while shifting, so every scan flop takes SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]
# test_mode is high in every test mode, which blocks every SRAM write.
set_case_analysis 1 [get_ports test_mode]

source constraints/l2c_tile.common.sdc

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_l2]

# Every data port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
