name,figure,value
bhujia_lzp,bench_cycles,134111
bhujia_lzp,bench_cycles_per_byte,3.27
bhujia_lzp,bench_frames4k_cycles_per_byte,3.09
bhujia_lzp,cell_area_um2,10109.9
bhujia_lzp,core_area_um2,46900.7
bhujia_lzp,die_area_um2,47868.3
bhujia_lzp,excepted_endpoints,1381
bhujia_lzp,exceptions,32
bhujia_lzp,hold_slack_ns,0.010514
bhujia_lzp,max_delays_ns,51.176
bhujia_lzp,period_ns,1.176
bhujia_lzp,power_mw,64.6932
bhujia_lzp,setup_slack_ns,0.053584
bhujia_lzp,synth_cells,63654
bhujia_lzp,timed_endpoints,83689
bhujia_lzp,wire_length_um,690136
