name,figure,value
frl_lane,bench_codeword_cycles,49.51
frl_lane,bench_latency_cycles,222
frl_lane,bench_latency_spread_cycles,0
frl_lane,cell_area_um2,4494.15
frl_lane,core_area_um2,9129.53
frl_lane,die_area_um2,10048.4
frl_lane,excepted_endpoints,0
frl_lane,exceptions,2
frl_lane,hold_slack_ns,0.009288
frl_lane,period_ns,0.943
frl_lane,power_mw,28.2948
frl_lane,setup_slack_ns,0.030024
frl_lane,synth_cells,27589
frl_lane,timed_endpoints,16800
frl_lane,wire_length_um,170014
frl_lane-1.3,bench_codeword_cycles,49.51
frl_lane-1.3,bench_latency_cycles,222
frl_lane-1.3,bench_latency_spread_cycles,0
frl_lane-1.3,cell_area_um2,4519.58
frl_lane-1.3,core_area_um2,9129.53
frl_lane-1.3,die_area_um2,10048.4
frl_lane-1.3,excepted_endpoints,0
frl_lane-1.3,exceptions,2
frl_lane-1.3,hold_slack_ns,0.009872
frl_lane-1.3,period_ns,0.943
frl_lane-1.3,power_mw,28.3219
frl_lane-1.3,setup_slack_ns,0.032205
frl_lane-1.3,synth_cells,27523
frl_lane-1.3,timed_endpoints,16832
frl_lane-1.3,wire_length_um,172343
frl_lane-1.4,bench_codeword_cycles,49.51
frl_lane-1.4,bench_latency_cycles,222
frl_lane-1.4,bench_latency_spread_cycles,0
frl_lane-1.4,cell_area_um2,4588.98
frl_lane-1.4,core_area_um2,9129.53
frl_lane-1.4,die_area_um2,10048.4
frl_lane-1.4,excepted_endpoints,0
frl_lane-1.4,exceptions,2
frl_lane-1.4,hold_slack_ns,0.009894
frl_lane-1.4,period_ns,0.943
frl_lane-1.4,power_mw,28.323
frl_lane-1.4,setup_slack_ns,0.033265
frl_lane-1.4,synth_cells,27523
frl_lane-1.4,timed_endpoints,16832
frl_lane-1.4,wire_length_um,172783
frl_lane-1.5,bench_codeword_cycles,49.51
frl_lane-1.5,bench_latency_cycles,230
frl_lane-1.5,bench_latency_spread_cycles,0
frl_lane-1.5,cell_area_um2,4803.31
frl_lane-1.5,core_area_um2,9634.46
frl_lane-1.5,die_area_um2,10581.6
frl_lane-1.5,excepted_endpoints,0
frl_lane-1.5,exceptions,2
frl_lane-1.5,hold_slack_ns,0.009364
frl_lane-1.5,period_ns,0.943
frl_lane-1.5,power_mw,28.5072
frl_lane-1.5,setup_slack_ns,0.029358
frl_lane-1.5,synth_cells,28532
frl_lane-1.5,timed_endpoints,18344
frl_lane-1.5,wire_length_um,173253
kankan_frl,bench_codeword_cycles,49.51
kankan_frl,bench_latency_cycles,222
kankan_frl,bench_latency_spread_cycles,0
kankan_frl,cell_area_um2,16048.4
kankan_frl,core_area_um2,117087
kankan_frl,die_area_um2,120065
kankan_frl,excepted_endpoints,40938
kankan_frl,exceptions,14
kankan_frl,hold_slack_ns,0.010657
kankan_frl,max_delays_ns,10.943
kankan_frl,period_ns,0.943
kankan_frl,power_mw,266.93
kankan_frl,setup_slack_ns,0.03288
kankan_frl,synth_cells,68528
kankan_frl,timed_endpoints,82854
kankan_frl,wire_length_um,991198
kankan_frl-1.3,bench_codeword_cycles,49.51
kankan_frl-1.3,bench_latency_cycles,222
kankan_frl-1.3,bench_latency_spread_cycles,0
kankan_frl-1.3,cell_area_um2,16048.4
kankan_frl-1.3,core_area_um2,117087
kankan_frl-1.3,die_area_um2,120065
kankan_frl-1.3,excepted_endpoints,40938
kankan_frl-1.3,exceptions,14
kankan_frl-1.3,hold_slack_ns,0.010657
kankan_frl-1.3,max_delays_ns,10.943
kankan_frl-1.3,period_ns,0.943
kankan_frl-1.3,power_mw,267.144
kankan_frl-1.3,setup_slack_ns,0.032546
kankan_frl-1.3,synth_cells,68528
kankan_frl-1.3,timed_endpoints,82854
kankan_frl-1.3,wire_length_um,991198
kankan_frl-1.4,bench_codeword_cycles,49.51
kankan_frl-1.4,bench_latency_cycles,222
kankan_frl-1.4,bench_latency_spread_cycles,0
kankan_frl-1.4,cell_area_um2,16221.9
kankan_frl-1.4,core_area_um2,117087
kankan_frl-1.4,die_area_um2,120065
kankan_frl-1.4,excepted_endpoints,40938
kankan_frl-1.4,exceptions,14
kankan_frl-1.4,hold_slack_ns,0.010656
kankan_frl-1.4,max_delays_ns,10.943
kankan_frl-1.4,period_ns,0.943
kankan_frl-1.4,power_mw,267.159
kankan_frl-1.4,setup_slack_ns,0.032392
kankan_frl-1.4,synth_cells,68528
kankan_frl-1.4,timed_endpoints,82854
kankan_frl-1.4,wire_length_um,992512
kankan_frl-1.5,bench_codeword_cycles,49.51
kankan_frl-1.5,bench_latency_cycles,230
kankan_frl-1.5,bench_latency_spread_cycles,0
kankan_frl-1.5,cell_area_um2,20083.6
kankan_frl-1.5,core_area_um2,127841
kankan_frl-1.5,die_area_um2,130954
kankan_frl-1.5,excepted_endpoints,48594
kankan_frl-1.5,exceptions,14
kankan_frl-1.5,hold_slack_ns,0.010768
kankan_frl-1.5,max_delays_ns,10.943
kankan_frl-1.5,period_ns,0.943
kankan_frl-1.5,power_mw,278.177
kankan_frl-1.5,setup_slack_ns,0.01095
kankan_frl-1.5,synth_cells,89669
kankan_frl-1.5,timed_endpoints,98062
kankan_frl-1.5,wire_length_um,1.14814e+06
