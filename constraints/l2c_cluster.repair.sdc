# Cluster, additions to the functional constraints that the flow's timing repair reads (not sign-off)

# Reset release into the synchronizers
# Sign-off's shift mode times both reset pins as tester inputs, hold included (constraints/l2c_cluster.shift.sdc),
# and there the removal check at each reset synchronizer's flops counts from the port's minimum delay of 0. The
# functional constraints leave that hold out, so the flow's hold repair never saw it (removal -27.4 ps in shift at
# SS on rst_fab_n into the clk_fab synchronizer's first stage, run 022). Here the pins are timed as in shift, so
# that hold repair delays their release into the synchronizers' flops, which the functional mode bounds only by
# its 1176 ps maximum delay.
unset_path_exceptions -hold -from [get_ports {rst_l2_n rst_fab_n}]
set_input_delay {*}[at_mean_arrival clk_l2] -min 0 [get_ports rst_l2_n]
set_input_delay {*}[at_mean_arrival clk_fab] -min 0 [get_ports rst_fab_n]
