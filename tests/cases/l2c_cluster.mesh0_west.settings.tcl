# Cluster settings with link 0 on the west edge

source flow/l2c_cluster.settings.tcl
set west_order {clk_fab rst_fab_n ahb_* hdir_* mesh0_* scan_en test_mode scan_in* scan_out*}
set east_order {mesh1_*}
