name,figure,value
regent_sova,bench_rewrite_latency_cycles,7
regent_sova,bench_throughput_permille,1000
regent_sova,cell_area_um2,593729
regent_sova,core_area_um2,4.8748e+06
regent_sova,die_area_um2,4.96868e+06
regent_sova,excepted_endpoints,724
regent_sova,exceptions,11
regent_sova,hold_slack_ns,0.055689
regent_sova,max_delays_ns,12
regent_sova,period_ns,12.048
regent_sova,power_mw,128.536
regent_sova,setup_slack_ns,0.068479
regent_sova,synth_cells,36739
regent_sova,timed_endpoints,44030
regent_sova,wire_length_um,2.31484e+06
regent_sova_reset_eco,bench_rewrite_latency_cycles,7
regent_sova_reset_eco,bench_throughput_permille,1000
regent_sova_reset_eco,cell_area_um2,591337
regent_sova_reset_eco,core_area_um2,4.87295e+06
regent_sova_reset_eco,die_area_um2,4.96681e+06
regent_sova_reset_eco,excepted_endpoints,652
regent_sova_reset_eco,exceptions,11
regent_sova_reset_eco,hold_slack_ns,0.056569
regent_sova_reset_eco,max_delays_ns,12
regent_sova_reset_eco,period_ns,12.048
regent_sova_reset_eco,power_mw,128.82
regent_sova_reset_eco,setup_slack_ns,0.428282
regent_sova_reset_eco,synth_cells,36474
regent_sova_reset_eco,timed_endpoints,43892
regent_sova_reset_eco,wire_length_um,2.31975e+06
