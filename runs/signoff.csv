name,figure,value
frl_lane,bench_codeword_cycles,49.51
frl_lane,bench_latency_cycles,222
frl_lane,bench_latency_spread_cycles,0
frl_lane,cell_area_um2,4526.94
frl_lane,core_area_um2,9087.71
frl_lane,die_area_um2,10006.8
frl_lane,excepted_endpoints,0
frl_lane,exceptions,2
frl_lane,hold_slack_ns,0.009005
frl_lane,period_ns,0.943
frl_lane,power_mw,28.5033
frl_lane,setup_slack_ns,0.035925
frl_lane,synth_cells,27395
frl_lane,timed_endpoints,16736
frl_lane,wire_length_um,164798
