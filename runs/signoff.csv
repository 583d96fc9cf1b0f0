name,figure,value
attn_engine,bench_bwd_row_cycles,4096
attn_engine,bench_fwd_row_cycles,2048
attn_engine,cell_area_um2,5699.76
attn_engine,core_area_um2,194164
attn_engine,die_area_um2,196188
attn_engine,excepted_endpoints,726
attn_engine,exceptions,7
attn_engine,hold_slack_ns,0.010633
attn_engine,logic_power_mw,8.00561
attn_engine,max_delays_ns,1
attn_engine,period_ns,1
attn_engine,power_mw,161.22
attn_engine,setup_slack_ns,0
attn_engine,synth_cells,19051
attn_engine,timed_endpoints,86047
attn_engine,wire_length_um,717491
attn_engine-eco,bench_bwd_row_cycles,4096
attn_engine-eco,bench_fwd_row_cycles,2048
attn_engine-eco,cell_area_um2,6104.62
attn_engine-eco,core_area_um2,194164
attn_engine-eco,die_area_um2,196188
attn_engine-eco,excepted_endpoints,726
attn_engine-eco,exceptions,7
attn_engine-eco,hold_slack_ns,0.00269
attn_engine-eco,max_delays_ns,1
attn_engine-eco,period_ns,1
attn_engine-eco,power_mw,172.101
attn_engine-eco,setup_slack_ns,0
attn_engine-eco,synth_cells,20842
attn_engine-eco,timed_endpoints,86031
attn_engine-eco,wire_length_um,713464
attn_slice,bench_bwd_row_cycles,4096
attn_slice,bench_fwd_row_cycles,2048
attn_slice,cell_area_um2,5880.3
attn_slice,core_area_um2,32481.9
attn_slice,die_area_um2,33312.4
attn_slice,excepted_endpoints,0
attn_slice,exceptions,2
attn_slice,hold_slack_ns,0.012021
attn_slice,logic_power_mw,12.8804
attn_slice,period_ns,1
attn_slice,power_mw,35.4715
attn_slice,setup_slack_ns,0.035921
attn_slice,synth_cells,25513
attn_slice,timed_endpoints,80652
attn_slice,wire_length_um,352681
