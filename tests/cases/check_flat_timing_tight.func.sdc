# Cluster, functional mode with clk_l2 at 1.5 GHz

source constraints/l2c_cluster.func.sdc

# Redefine clk_l2 at 667 ps, which no path of the design is built for
create_clock -name clk_l2 -period 667 [get_ports clk_l2]
set_clock_uncertainty -setup 35 [get_clocks clk_l2]
set_clock_uncertainty -hold 8 [get_clocks clk_l2]
