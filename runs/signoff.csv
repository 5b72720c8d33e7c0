name,figure,value
bhujia_lzp,bench_cycles,134409
bhujia_lzp,bench_cycles_per_byte,3.28
bhujia_lzp,bench_frames4k_cycles_per_byte,3.1
bhujia_lzp,cell_area_um2,10333.6
bhujia_lzp,core_area_um2,47415
bhujia_lzp,die_area_um2,48389.2
bhujia_lzp,excepted_endpoints,1399
bhujia_lzp,exceptions,32
bhujia_lzp,hold_slack_ns,0.011978
bhujia_lzp,max_delays_ns,51.176
bhujia_lzp,period_ns,1.176
bhujia_lzp,power_mw,66.3455
bhujia_lzp,setup_slack_ns,0.061381
bhujia_lzp,synth_cells,64613
bhujia_lzp,timed_endpoints,87775
bhujia_lzp,wire_length_um,768164
bhujia_lzp_1g,bench_cycles,134312
bhujia_lzp_1g,bench_cycles_per_byte,3.28
bhujia_lzp_1g,bench_frames4k_cycles_per_byte,3.1
bhujia_lzp_1g,cell_area_um2,10495.9
bhujia_lzp_1g,core_area_um2,47415
bhujia_lzp_1g,die_area_um2,48389.2
bhujia_lzp_1g,excepted_endpoints,1078
bhujia_lzp_1g,exceptions,35
bhujia_lzp_1g,hold_slack_ns,0.011737
bhujia_lzp_1g,max_delays_ns,51
bhujia_lzp_1g,period_ns,1
bhujia_lzp_1g,power_mw,77.0223
bhujia_lzp_1g,setup_slack_ns,0.016991
bhujia_lzp_1g,synth_cells,64727
bhujia_lzp_1g,timed_endpoints,87711
bhujia_lzp_1g,wire_length_um,727791
bhujia_lzp_eco,bench_cycles,134312
bhujia_lzp_eco,bench_cycles_per_byte,3.28
bhujia_lzp_eco,bench_frames4k_cycles_per_byte,3.1
bhujia_lzp_eco,cell_area_um2,10350.7
bhujia_lzp_eco,core_area_um2,47415
bhujia_lzp_eco,die_area_um2,48389.2
bhujia_lzp_eco,excepted_endpoints,1096
bhujia_lzp_eco,exceptions,35
bhujia_lzp_eco,hold_slack_ns,0.013351
bhujia_lzp_eco,max_delays_ns,51.176
bhujia_lzp_eco,period_ns,1.176
bhujia_lzp_eco,power_mw,65.1766
bhujia_lzp_eco,setup_slack_ns,0.064603
bhujia_lzp_eco,synth_cells,65294
bhujia_lzp_eco,timed_endpoints,87719
bhujia_lzp_eco,wire_length_um,659830
bhujia_lzp_lp,bench_cycles,134312
bhujia_lzp_lp,bench_cycles_per_byte,3.28
bhujia_lzp_lp,bench_frames4k_cycles_per_byte,3.1
bhujia_lzp_lp,cell_area_um2,10644.8
bhujia_lzp_lp,core_area_um2,47415
bhujia_lzp_lp,die_area_um2,48389.2
bhujia_lzp_lp,excepted_endpoints,1094
bhujia_lzp_lp,exceptions,35
bhujia_lzp_lp,hold_slack_ns,0.008546
bhujia_lzp_lp,max_delays_ns,51.176
bhujia_lzp_lp,period_ns,1.176
bhujia_lzp_lp,power_mw,56.3126
bhujia_lzp_lp,setup_slack_ns,0.064267
bhujia_lzp_lp,synth_cells,65343
bhujia_lzp_lp,timed_endpoints,83601
bhujia_lzp_lp,wire_length_um,699144
