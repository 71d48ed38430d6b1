name,figure,value
l2c_tile,bench_flit_cycles,1
l2c_tile,bench_line_cycles,4
l2c_tile,bench_slot_cycles,6.0466
l2c_tile,cell_area_um2,3581.65
l2c_tile,core_area_um2,33886.3
l2c_tile,die_area_um2,34643.9
l2c_tile,excepted_endpoints,0
l2c_tile,exceptions,4
l2c_tile,hold_slack_ns,0.008725
l2c_tile,period_ns,1.176
l2c_tile,power_mw,85.6327
l2c_tile,setup_slack_ns,0.024028
l2c_tile,synth_cells,21621
l2c_tile,timed_endpoints,20702
l2c_tile,wire_length_um,307865
