name,figure,value
lzd_engine,bench_copy_bpc_band1,3
lzd_engine,bench_copy_bpc_band2,2.92
lzd_engine,bench_copy_bpc_band3,1.83
lzd_engine,bench_copy_bytes_per_cycle,2.55
lzd_engine,bench_cycles,66365
lzd_engine,bench_literal_cycles,17.99
lzd_engine,cell_area_um2,5013.3
lzd_engine,core_area_um2,35810.8
lzd_engine,die_area_um2,36178.9
lzd_engine,excepted_endpoints,4
lzd_engine,exceptions,5
lzd_engine,hold_slack_ns,0.010118
lzd_engine,period_ns,1.111
lzd_engine,power_mw,47.8219
lzd_engine,setup_slack_ns,0.008489
lzd_engine,synth_cells,36697
lzd_engine,timed_endpoints,17678
lzd_engine,wire_length_um,370557
lzd_top,bench_copy_bpc_band1,3
lzd_top,bench_copy_bpc_band2,2.92
lzd_top,bench_copy_bpc_band3,1.83
lzd_top,bench_copy_bytes_per_cycle,2.55
lzd_top,bench_cycles,66365
lzd_top,bench_literal_cycles,17.99
lzd_top,cell_area_um2,3354.65
lzd_top,core_area_um2,190036
lzd_top,die_area_um2,190879
lzd_top,excepted_endpoints,1108
lzd_top,exceptions,18
lzd_top,hold_slack_ns,0.009923
lzd_top,max_delays_ns,12.961
lzd_top,period_ns,1.111
lzd_top,power_mw,217.019
lzd_top,setup_slack_ns,0.011623
lzd_top,synth_cells,15193
lzd_top,timed_endpoints,19502
lzd_top,wire_length_um,340257
