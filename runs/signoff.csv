name,figure,value
l2c_tile,bench_flit_cycles,1
l2c_tile,bench_line_cycles,4
l2c_tile,bench_slot_cycles,6.0466
l2c_tile,cell_area_um2,3575.93
l2c_tile,core_area_um2,33886.3
l2c_tile,die_area_um2,34643.9
l2c_tile,excepted_endpoints,0
l2c_tile,exceptions,4
l2c_tile,hold_slack_ns,0.008385
l2c_tile,period_ns,1.176
l2c_tile,power_mw,85.6183
l2c_tile,setup_slack_ns,0.010224
l2c_tile,synth_cells,21617
l2c_tile,timed_endpoints,20686
l2c_tile,wire_length_um,302290
