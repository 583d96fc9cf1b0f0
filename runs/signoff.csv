name,figure,value
attn_engine,bench_bwd_row_cycles,2048
attn_engine,bench_fwd_row_cycles,1024
attn_engine,cell_area_um2,6063.14
attn_engine,core_area_um2,206814
attn_engine,die_area_um2,208904
attn_engine,excepted_endpoints,726
attn_engine,exceptions,7
attn_engine,hold_slack_ns,0.004036
attn_engine,max_delays_ns,1
attn_engine,period_ns,1
attn_engine,power_mw,200.905
attn_engine,setup_slack_ns,0
attn_engine,synth_cells,20890
attn_engine,timed_endpoints,85939
attn_engine,wire_length_um,755930
attn_slice,bench_bwd_row_cycles,2048
attn_slice,bench_fwd_row_cycles,1024
attn_slice,cell_area_um2,7419.21
attn_slice,core_area_um2,35070.9
attn_slice,die_area_um2,35933.7
attn_slice,excepted_endpoints,0
attn_slice,exceptions,2
attn_slice,hold_slack_ns,0.011756
attn_slice,period_ns,1
attn_slice,power_mw,43.9238
attn_slice,setup_slack_ns,0.035288
attn_slice,synth_cells,35402
attn_slice,timed_endpoints,88024
attn_slice,wire_length_um,408378
