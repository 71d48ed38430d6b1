name,figure,value
l2c_cluster,bench_flit_cycles,1
l2c_cluster,bench_line_cycles,4
l2c_cluster,bench_slot_cycles,6.0466
l2c_cluster,cell_area_um2,10807.4
l2c_cluster,core_area_um2,372606
l2c_cluster,die_area_um2,375542
l2c_cluster,excepted_endpoints,737
l2c_cluster,exceptions,12
l2c_cluster,hold_slack_ns,-0.054734
l2c_cluster,max_delays_ns,1.176
l2c_cluster,period_ns,1.176
l2c_cluster,power_mw,704.521
l2c_cluster,setup_slack_ns,-0.163965
l2c_cluster,synth_cells,40986
l2c_cluster,timed_endpoints,64458
l2c_cluster,wire_length_um,1.82771e+06
l2c_tile,bench_bank_slot_cycles,6
l2c_tile,bench_column_slot_cycles,6
l2c_tile,bench_flit_cycles,1
l2c_tile,bench_line_cycles,4
l2c_tile,bench_slot_cycles,6.0175
l2c_tile,cell_area_um2,3580.22
l2c_tile,core_area_um2,33886.3
l2c_tile,die_area_um2,34643.9
l2c_tile,excepted_endpoints,0
l2c_tile,exceptions,4
l2c_tile,hold_slack_ns,0.005136
l2c_tile,period_ns,1.176
l2c_tile,power_mw,85.626
l2c_tile,setup_slack_ns,0.00878
l2c_tile,synth_cells,21600
l2c_tile,timed_endpoints,20706
l2c_tile,wire_length_um,302708
