name,figure,value
dpu,bench_dma_2kb_cycles,267
dpu,bench_ipc_permille,1000
dpu,bench_replay_permille,60
dpu,cell_area_um2,3328.42
dpu,core_area_um2,32005.9
dpu,die_area_um2,32783.4
dpu,excepted_endpoints,708
dpu,exceptions,16
dpu,hold_slack_ns,0.015005
dpu,max_delays_ns,1.25
dpu,period_ns,1.25
dpu,power_mw,48.3501
dpu,setup_slack_ns,0.064278
dpu,synth_cells,19015
dpu,timed_endpoints,35102
dpu,wire_length_um,477661
