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
ulrx_eco1,bench_cycles,52462
ulrx_eco1,bench_re_per_us,350.1
ulrx_eco1,bench_steady_end_ns,37172.6
ulrx_eco1,bench_steady_start_ns,14141.8
ulrx_eco1,cell_area_um2,19361
ulrx_eco1,core_area_um2,83417.9
ulrx_eco1,die_area_um2,84706.2
ulrx_eco1,excepted_endpoints,944
ulrx_eco1,exceptions,9
ulrx_eco1,hold_slack_ns,0.0097
ulrx_eco1,max_delays_ns,10.714
ulrx_eco1,period_ns,0.714
ulrx_eco1,power_mw,184.119
ulrx_eco1,setup_slack_ns,0.010757
ulrx_eco1,synth_cells,105845
ulrx_eco1,timed_endpoints,83182
ulrx_eco1,wire_length_um,991922
ulrx_eco2,bench_cycles,52462
ulrx_eco2,bench_re_per_us,350.1
ulrx_eco2,bench_steady_end_ns,37172.6
ulrx_eco2,bench_steady_start_ns,14141.8
ulrx_eco2,cell_area_um2,19361
ulrx_eco2,core_area_um2,83417.9
ulrx_eco2,die_area_um2,84706.2
ulrx_eco2,excepted_endpoints,944
ulrx_eco2,exceptions,9
ulrx_eco2,hold_slack_ns,0.0097
ulrx_eco2,max_delays_ns,10.714
ulrx_eco2,period_ns,0.714
ulrx_eco2,power_mw,184.119
ulrx_eco2,setup_slack_ns,0.010757
ulrx_eco2,synth_cells,105845
ulrx_eco2,timed_endpoints,83182
ulrx_eco2,wire_length_um,991922
ulrx_eco3,bench_cycles,52462
ulrx_eco3,bench_re_per_us,350.1
ulrx_eco3,bench_steady_end_ns,37172.6
ulrx_eco3,bench_steady_start_ns,14141.8
ulrx_eco3,cell_area_um2,19364.3
ulrx_eco3,core_area_um2,83417.9
ulrx_eco3,die_area_um2,84706.2
ulrx_eco3,excepted_endpoints,944
ulrx_eco3,exceptions,9
ulrx_eco3,hold_slack_ns,0.0097
ulrx_eco3,max_delays_ns,10.714
ulrx_eco3,period_ns,0.714
ulrx_eco3,power_mw,184.122
ulrx_eco3,setup_slack_ns,0.010756
ulrx_eco3,synth_cells,105851
ulrx_eco3,timed_endpoints,83182
ulrx_eco3,wire_length_um,992475
