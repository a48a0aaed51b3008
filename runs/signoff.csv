name,figure,value
tm_bank,bench_collision_gbps,0
tm_bank,bench_collision_out_gbps,775.31
tm_bank,bench_cycles,10004
tm_bank,bench_in_gbps,819.2
tm_bank,bench_out_gbps,819.2
tm_bank,bench_window_end_ns,13580
tm_bank,bench_window_start_ns,1075
tm_bank,cell_area_um2,2108.53
tm_bank,core_area_um2,17671
tm_bank,die_area_um2,18317.8
tm_bank,excepted_endpoints,0
tm_bank,exceptions,2
tm_bank,hold_slack_ns,0.014296
tm_bank,period_ns,1.25
tm_bank,power_mw,48.6958
tm_bank,setup_slack_ns,0.04842
tm_bank,synth_cells,9701
tm_bank,timed_endpoints,11970
tm_bank,wire_length_um,172982
tm_slice,bench_collision_gbps,0
tm_slice,bench_collision_out_gbps,775.31
tm_slice,bench_cycles,10004
tm_slice,bench_in_gbps,819.2
tm_slice,bench_out_gbps,819.2
tm_slice,bench_window_end_ns,13580
tm_slice,bench_window_start_ns,1075
tm_slice,cell_area_um2,17430.6
tm_slice,core_area_um2,316771
tm_slice,die_area_um2,321089
tm_slice,excepted_endpoints,0
tm_slice,exceptions,3
tm_slice,hold_slack_ns,0.009372
tm_slice,out_gbps_with_collisions,819.2
tm_slice,period_ns,1.25
tm_slice,power_mw,488.963
tm_slice,setup_slack_ns,0.025491
tm_slice,synth_cells,75738
tm_slice,timed_endpoints,99108
tm_slice,wire_length_um,4.15909e+06
