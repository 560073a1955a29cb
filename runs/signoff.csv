name,figure,value
vaa,bench_head_latency_cycles,13
vaa,bench_vector_cycles,95.86
vaa,cell_area_um2,804910
vaa,core_area_um2,3.55404e+06
vaa,die_area_um2,3.58706e+06
vaa,excepted_endpoints,958
vaa,exceptions,10
vaa,hold_slack_ns,0.090707
vaa,max_delays_ns,8.5
vaa,period_ns,8.5106
vaa,power_mw,44.1195
vaa,setup_slack_ns,0.324659
vaa,synth_cells,39551
vaa,timed_endpoints,25143
vaa,wire_length_um,4.21942e+06
