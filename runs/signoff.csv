name,figure,value
ulrx,bench_cycles,52462
ulrx,bench_re_per_us,350.1
ulrx,bench_steady_end_ns,37172.6
ulrx,bench_steady_start_ns,14141.8
ulrx,cell_area_um2,19360.2
ulrx,core_area_um2,83417.9
ulrx,die_area_um2,84706.2
ulrx,excepted_endpoints,944
ulrx,exceptions,9
ulrx,hold_slack_ns,0.0097
ulrx,max_delays_ns,10.714
ulrx,period_ns,0.714
ulrx,power_mw,184.119
ulrx,setup_slack_ns,0.010757
ulrx,synth_cells,105465
ulrx,timed_endpoints,83182
ulrx,wire_length_um,991754
