name,figure,value
ulrx,bench_cycles,54940
ulrx,bench_re_per_us,333.1
ulrx,bench_steady_end_ns,38941.9
ulrx,bench_steady_start_ns,14731.6
ulrx,cell_area_um2,19430.5
ulrx,core_area_um2,83417.9
ulrx,die_area_um2,84706.2
ulrx,excepted_endpoints,944
ulrx,exceptions,9
ulrx,hold_slack_ns,0.008252
ulrx,max_delays_ns,10.714
ulrx,period_ns,0.714
ulrx,power_mw,182.381
ulrx,setup_slack_ns,0.006025
ulrx,synth_cells,106591
ulrx,timed_endpoints,82870
ulrx,wire_length_um,997584
