name,figure,value
dpu,bench_dma_2kb_cycles,267
dpu,bench_dma_store_cycles,267
dpu,bench_ipc_permille,1000
dpu,bench_replay_permille,60
dpu,cell_area_um2,3328.95
dpu,core_area_um2,32005.9
dpu,die_area_um2,32783.4
dpu,excepted_endpoints,708
dpu,exceptions,16
dpu,hold_slack_ns,0.018499
dpu,max_delays_ns,1.25
dpu,period_ns,1.25
dpu,power_mw,48.3525
dpu,setup_slack_ns,0.120175
dpu,synth_cells,19015
dpu,timed_endpoints,35102
dpu,wire_length_um,480149
dpu_900,bench_dma_2kb_cycles,267
dpu_900,bench_dma_store_cycles,267
dpu_900,bench_ipc_permille,1000
dpu_900,bench_replay_permille,80
dpu_900,cell_area_um2,3382.09
dpu_900,core_area_um2,32005.9
dpu_900,die_area_um2,32783.4
dpu_900,excepted_endpoints,708
dpu_900,exceptions,16
dpu_900,hold_slack_ns,0.016701
dpu_900,max_delays_ns,1.111
dpu_900,period_ns,1.111
dpu_900,power_mw,53.493
dpu_900,setup_slack_ns,0.058166
dpu_900,synth_cells,19336
dpu_900,timed_endpoints,35102
dpu_900,wire_length_um,503032
dpu_cluster,bench_cycles,47860
dpu_cluster,bench_full_load_cycles,3493
dpu_cluster,bench_full_load_end_ns,49382
dpu_cluster,bench_full_load_start_ns,45015
dpu_cluster,cell_area_um2,2117.44
dpu_cluster,core_area_um2,296321
dpu_cluster,die_area_um2,298835
dpu_cluster,excepted_endpoints,7800
dpu_cluster,exceptions,30
dpu_cluster,hold_slack_ns,0.016565
dpu_cluster,max_delays_ns,51.25
dpu_cluster,period_ns,1.25
dpu_cluster,power_mw,389.002
dpu_cluster,setup_slack_ns,0
dpu_cluster,synth_cells,8893
dpu_cluster,timed_endpoints,32166
dpu_cluster,wire_length_um,384550
dpu_cluster_900,bench_cycles,53143
dpu_cluster_900,bench_full_load_cycles,3495
dpu_cluster_900,bench_full_load_end_ns,48848
dpu_cluster_900,bench_full_load_start_ns,44965
dpu_cluster_900,cell_area_um2,2212.49
dpu_cluster_900,core_area_um2,296321
dpu_cluster_900,die_area_um2,298835
dpu_cluster_900,excepted_endpoints,9488
dpu_cluster_900,exceptions,31
dpu_cluster_900,hold_slack_ns,0.016333
dpu_cluster_900,max_delays_ns,51.111
dpu_cluster_900,period_ns,1.111
dpu_cluster_900,power_mw,430.33
dpu_cluster_900,setup_slack_ns,0
dpu_cluster_900,synth_cells,8939
dpu_cluster_900,timed_endpoints,32184
dpu_cluster_900,wire_length_um,400972
dpu_cluster_compact,bench_cycles,47860
dpu_cluster_compact,bench_full_load_cycles,3493
dpu_cluster_compact,bench_full_load_end_ns,49382
dpu_cluster_compact,bench_full_load_start_ns,45015
dpu_cluster_compact,cell_area_um2,2115.7
dpu_cluster_compact,core_area_um2,229186
dpu_cluster_compact,die_area_um2,231317
dpu_cluster_compact,excepted_endpoints,9476
dpu_cluster_compact,exceptions,30
dpu_cluster_compact,hold_slack_ns,0.017561
dpu_cluster_compact,max_delays_ns,51.25
dpu_cluster_compact,period_ns,1.25
dpu_cluster_compact,power_mw,390.027
dpu_cluster_compact,setup_slack_ns,0
dpu_cluster_compact,synth_cells,8923
dpu_cluster_compact,timed_endpoints,32164
dpu_cluster_compact,wire_length_um,346718
dpu_cluster_eco1,bench_cycles,47860
dpu_cluster_eco1,bench_full_load_cycles,3493
dpu_cluster_eco1,bench_full_load_end_ns,49382
dpu_cluster_eco1,bench_full_load_start_ns,45015
dpu_cluster_eco1,cell_area_um2,2117.44
dpu_cluster_eco1,core_area_um2,296321
dpu_cluster_eco1,die_area_um2,298835
dpu_cluster_eco1,excepted_endpoints,7800
dpu_cluster_eco1,exceptions,30
dpu_cluster_eco1,hold_slack_ns,0.016565
dpu_cluster_eco1,max_delays_ns,51.25
dpu_cluster_eco1,period_ns,1.25
dpu_cluster_eco1,power_mw,389.024
dpu_cluster_eco1,setup_slack_ns,0
dpu_cluster_eco1,synth_cells,8893
dpu_cluster_eco1,timed_endpoints,32166
dpu_cluster_eco1,wire_length_um,384550
dpu_cluster_eco2,bench_cycles,47860
dpu_cluster_eco2,bench_full_load_cycles,3493
dpu_cluster_eco2,bench_full_load_end_ns,49382
dpu_cluster_eco2,bench_full_load_start_ns,45015
dpu_cluster_eco2,cell_area_um2,2267.1
dpu_cluster_eco2,core_area_um2,229186
dpu_cluster_eco2,die_area_um2,231317
dpu_cluster_eco2,excepted_endpoints,9068
dpu_cluster_eco2,exceptions,30
dpu_cluster_eco2,hold_slack_ns,0.017053
dpu_cluster_eco2,max_delays_ns,51.25
dpu_cluster_eco2,period_ns,1.25
dpu_cluster_eco2,power_mw,393.796
dpu_cluster_eco2,setup_slack_ns,0
dpu_cluster_eco2,synth_cells,8874
dpu_cluster_eco2,timed_endpoints,32538
dpu_cluster_eco2,wire_length_um,354824
dpu_cluster_spare,bench_cycles,47860
dpu_cluster_spare,bench_full_load_cycles,3493
dpu_cluster_spare,bench_full_load_end_ns,49382
dpu_cluster_spare,bench_full_load_start_ns,45015
dpu_cluster_spare,cell_area_um2,2199.2
dpu_cluster_spare,core_area_um2,229186
dpu_cluster_spare,die_area_um2,231317
dpu_cluster_spare,excepted_endpoints,8444
dpu_cluster_spare,exceptions,30
dpu_cluster_spare,hold_slack_ns,0.014126
dpu_cluster_spare,max_delays_ns,51.25
dpu_cluster_spare,period_ns,1.25
dpu_cluster_spare,power_mw,391.595
dpu_cluster_spare,setup_slack_ns,0
dpu_cluster_spare,synth_cells,8902
dpu_cluster_spare,timed_endpoints,32536
dpu_cluster_spare,wire_length_um,332282
dpu_compact,bench_dma_2kb_cycles,267
dpu_compact,bench_dma_store_cycles,267
dpu_compact,bench_ipc_permille,1000
dpu_compact,bench_replay_permille,60
dpu_compact,cell_area_um2,3391.16
dpu_compact,core_area_um2,24108.4
dpu_compact,die_area_um2,24790.6
dpu_compact,excepted_endpoints,708
dpu_compact,exceptions,16
dpu_compact,hold_slack_ns,0.016926
dpu_compact,max_delays_ns,1.25
dpu_compact,period_ns,1.25
dpu_compact,power_mw,48.4911
dpu_compact,setup_slack_ns,0.063959
dpu_compact,synth_cells,19171
dpu_compact,timed_endpoints,35102
dpu_compact,wire_length_um,460190
dpu_eco1,bench_dma_2kb_cycles,267
dpu_eco1,bench_dma_store_cycles,267
dpu_eco1,bench_ipc_permille,1000
dpu_eco1,bench_replay_permille,60
dpu_eco1,cell_area_um2,3340.64
dpu_eco1,core_area_um2,32005.9
dpu_eco1,die_area_um2,32783.4
dpu_eco1,excepted_endpoints,708
dpu_eco1,exceptions,16
dpu_eco1,hold_slack_ns,0.018499
dpu_eco1,max_delays_ns,1.25
dpu_eco1,period_ns,1.25
dpu_eco1,power_mw,48.3552
dpu_eco1,setup_slack_ns,0.120175
dpu_eco1,synth_cells,19171
dpu_eco1,timed_endpoints,35102
dpu_eco1,wire_length_um,482138
dpu_eco2,bench_dma_2kb_cycles,267
dpu_eco2,bench_dma_store_cycles,267
dpu_eco2,bench_ipc_permille,1000
dpu_eco2,bench_replay_permille,71
dpu_eco2,cell_area_um2,3606.07
dpu_eco2,core_area_um2,24108.4
dpu_eco2,die_area_um2,24790.6
dpu_eco2,excepted_endpoints,696
dpu_eco2,exceptions,16
dpu_eco2,hold_slack_ns,0.018107
dpu_eco2,max_delays_ns,1.25
dpu_eco2,period_ns,1.25
dpu_eco2,power_mw,48.9098
dpu_eco2,setup_slack_ns,0.055776
dpu_eco2,synth_cells,19300
dpu_eco2,timed_endpoints,35934
dpu_eco2,wire_length_um,462884
dpu_spare,bench_dma_2kb_cycles,267
dpu_spare,bench_dma_store_cycles,267
dpu_spare,bench_ipc_permille,1000
dpu_spare,bench_replay_permille,60
dpu_spare,cell_area_um2,3482.35
dpu_spare,core_area_um2,24108.4
dpu_spare,die_area_um2,24790.6
dpu_spare,excepted_endpoints,696
dpu_spare,exceptions,16
dpu_spare,hold_slack_ns,0.017509
dpu_spare,max_delays_ns,1.25
dpu_spare,period_ns,1.25
dpu_spare,power_mw,48.6338
dpu_spare,setup_slack_ns,0.09594
dpu_spare,synth_cells,19171
dpu_spare,timed_endpoints,35590
dpu_spare,wire_length_um,462413
